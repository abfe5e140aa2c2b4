// Integrate-and-dump of one tone over a 32-sample window.
module cal_ch_integrator (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               first,        // product is the first of a window
    input  wire signed [23:0] product_i,
    input  wire signed [23:0] product_q,
    output reg  signed [28:0] total_i,      // window sum in the cycle of the first product of the next
    output reg  signed [28:0] total_q
);

    wire signed [28:0] sum_i;
    wire signed [28:0] sum_q;

    assign sum_i = (first ? 29'sd0 : total_i) + {{5{product_i[23]}}, product_i};
    assign sum_q = (first ? 29'sd0 : total_q) + {{5{product_q[23]}}, product_q};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total_i <= 29'sd0;
            total_q <= 29'sd0;
        end else begin
            total_i <= sum_i;
            total_q <= sum_q;
        end
    end

endmodule
