// One 256x32 single-port SRAM macro with its read data registered at the pins.
module cal_sram_256x32 (
    input  wire        clk,
    input  wire        enable,      // access in this cycle
    input  wire        write,       // write when enable is high, else read
    input  wire [7:0]  address,
    input  wire [31:0] write_data,
    output reg  [31:0] read_data    // word read two edges after the access cycle
);

    wire [31:0] macro_dout;

    // BIST port unused, all bits written, delay select tied high as the datasheet asks
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

    // Output flops are placed at the macro pins, so nothing may sit between
    always @(posedge clk) begin
        read_data <= macro_dout;
    end

endmodule
