// Registered complex mix of one sample with one tone.
module cal_ch_mixer (
    input  wire               clk,
    input  wire               rst_n,
    input  wire signed [11:0] sample,
    input  wire signed [11:0] cosine,
    input  wire signed [11:0] minus_sine,
    output reg  signed [23:0] product_i,
    output reg  signed [23:0] product_q
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_i <= 24'sd0;
            product_q <= 24'sd0;
        end else begin
            product_i <= sample * cosine;
            product_q <= sample * minus_sine;
        end
    end

endmodule
