// Reference words of one tone, kept until the end of their window.
module cal_ch_ref_delay (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        write,           // once per frame, at the release slot plus one
    input  wire [4:0]  write_index,
    input  wire        write_valid,     // a word was released in this frame
    input  wire [14:0] write_amplitude,
    input  wire [9:0]  write_phase,     // phase bits [15:6], all that the rotation uses
    input  wire [4:0]  read_index,
    output wire [25:0] read_word        // valid, amplitude, phase bits [15:6]
);

    localparam DEPTH = 18;

    reg [25:0] entry [0:DEPTH-1];

    // An entry loads once in DEPTH frames, so each has a clock gate of its own in place of a hold mux
    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            wire load = write && write_index == i;
            wire entry_clk;

            cal_clock_gate u_load_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry[i] <= 26'd0;
                end else begin
                    entry[i] <= {write_valid, write_amplitude, write_phase};
                end
            end

            // GATE CHECK
            always @(posedge clk) begin
                if (rst_n && write && write_index == i) begin
                    assert (load);
                end
            end
        end
    endgenerate

    assign read_word = (read_index < DEPTH) ? entry[read_index] : 26'd0;

endmodule
