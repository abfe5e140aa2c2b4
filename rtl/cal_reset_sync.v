// Reset synchronizer: asynchronous assertion, release after two clock edges.
module cal_reset_sync (
    input  wire clk,
    input  wire rst_n,          // raw reset, active low
    input  wire test_mode,      // follow the raw reset during scan
    output wire rst_sync_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan flops must never drive a reset pin, so test mode passes the port through
    assign rst_sync_n = test_mode ? rst_n : stage2;

endmodule
