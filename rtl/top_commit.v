// Commit handshake: a four-phase request from hclk gives one apply pulse in core.
module top_commit (
    input  wire hclk,
    input  wire hclk_rst_n,
    input  wire core_ready,                 // core out of reset, seen in hclk
    input  wire commit_start,
    output wire commit_pending,
    output wire commit_busy,                // request or acknowledge still up

    input  wire core_clk,
    input  wire core_rst_n,
    input  wire host_ready,                 // hclk side out of reset, seen in core
    output wire apply
);

    // HCLK SIDE
    reg  request;
    wire acknowledge_hclk;

    // A request is withdrawn while the core is in reset, so it never applies after the reset
    always @(posedge hclk or negedge hclk_rst_n) begin
        if (!hclk_rst_n) begin
            request <= 1'b0;
        end else if (!core_ready || acknowledge_hclk) begin
            request <= 1'b0;
        end else if (commit_start) begin
            request <= 1'b1;
        end
    end

    assign commit_pending = request;
    assign commit_busy    = request | acknowledge_hclk;

    // CORE SIDE
    wire request_core;
    reg  request_seen;
    reg  acknowledge;
    reg  apply_pulse;

    cal_sync u_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (request),
        .q     (request_core)
    );

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            request_seen <= 1'b0;
            apply_pulse  <= 1'b0;
            acknowledge  <= 1'b0;
        end else begin
            request_seen <= request_core;
            apply_pulse  <= request_core & ~request_seen & host_ready;
            acknowledge  <= request_seen;
        end
    end

    // The shadows clear two hclk edges after hresetn, later than host_ready falls, so a copy is whole
    assign apply = apply_pulse & host_ready;

    cal_sync u_acknowledge_sync (
        .clk   (hclk),
        .rst_n (hclk_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_hclk)
    );

endmodule
