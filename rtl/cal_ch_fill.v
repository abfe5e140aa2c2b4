// Fill of every table with unity gain and zero correction, one bin per cycle.
module cal_ch_fill (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       start,
    output reg        filling,
    output reg  [7:0] bin
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filling <= 1'b0;
            bin <= 8'd0;
        end else if (start) begin
            filling <= 1'b1;
            bin <= 8'd0;
        end else if (filling) begin
            filling <= bin != 8'd255;
            bin <= bin + 8'd1;
        end
    end

endmodule
