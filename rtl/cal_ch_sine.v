// Cosine and negated sine of a 10-bit phase index, registered twice.
module cal_ch_sine (
    input  wire               clk,
    input  wire               rst_n,
    input  wire [9:0]         phase_index,
    output reg  signed [11:0] cosine,
    output reg  signed [11:0] minus_sine
);

    // QUARTER-WAVE LOOKUP
    wire [7:0]  offset = phase_index[7:0];
    wire [7:0]  cosine_address = phase_index[8] ? offset : ~offset;
    wire [7:0]  sine_address = phase_index[8] ? ~offset : offset;
    wire [10:0] cosine_table;
    wire [10:0] sine_table;

    cal_ch_sine_rom u_cosine_rom (
        .index     (cosine_address),
        .magnitude (cosine_table)
    );

    cal_ch_sine_rom u_sine_rom (
        .index     (sine_address),
        .magnitude (sine_table)
    );

    reg [10:0] cosine_magnitude;
    reg [10:0] sine_magnitude;
    reg        cosine_negative;
    reg        sine_negative;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cosine_magnitude <= 11'd0;
            sine_magnitude <= 11'd0;
            cosine_negative <= 1'b0;
            sine_negative <= 1'b0;
        end else begin
            cosine_magnitude <= cosine_table;
            sine_magnitude <= sine_table;
            cosine_negative <= phase_index[9] ^ phase_index[8];
            sine_negative <= phase_index[9];
        end
    end

    // SIGN
    wire signed [11:0] cosine_positive = {1'b0, cosine_magnitude};
    wire signed [11:0] sine_positive = {1'b0, sine_magnitude};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cosine <= 12'sd0;
            minus_sine <= 12'sd0;
        end else begin
            cosine <= cosine_negative ? -cosine_positive : cosine_positive;
            minus_sine <= sine_negative ? sine_positive : -sine_positive;
        end
    end

endmodule
