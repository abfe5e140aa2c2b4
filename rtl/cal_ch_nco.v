// Phase accumulator of one tone with its cosine and negated sine.
module cal_ch_nco (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               run,          // high from the second cycle of the first running frame
    input  wire               step,         // preload: one bit of the next frame number
    input  wire               load,         // preload: start phase into place
    input  wire               frame_bit,
    input  wire [31:0]        frequency,
    output wire signed [11:0] cosine,       // of sample n-3 in channel cycle n
    output wire signed [11:0] minus_sine
);

    reg [31:0] phase;

    // PHASE ACCUMULATOR
    // In the preload frame the same adder forms frequency times frame number bit by bit, and
    // the load shifts it into place as 32 frequency steps per frame since the core reset.
    wire [31:0] base   = step ? {phase[30:0], 1'b0} : phase;
    wire [31:0] addend = (step && !frame_bit) ? 32'd0 : frequency;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 32'd0;
        end else if (load) begin
            phase <= {phase[26:0], 5'd0};
        end else if (run || step) begin
            phase <= base + addend;
        end
    end

    cal_ch_sine u_sine (
        .clk         (clk),
        .rst_n       (rst_n),
        .phase_index (phase[31:22]),
        .cosine      (cosine),
        .minus_sine  (minus_sine)
    );

endmodule
