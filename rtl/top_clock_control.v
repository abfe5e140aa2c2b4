// Clock roots, reset synchronizers, frame counter and channel start and stop control.
module top_clock_control (
    input  wire       core_clk,
    input  wire       seq_clk,
    input  wire       hclk,
    input  wire       scan_clk,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire       core_rst_n,
    input  wire       seq_rst_n,
    input  wire       hresetn,

    output wire       core_root_clk,
    output wire       seq_root_clk,
    output wire       hclk_root,
    output wire       core_rst_sync_n,
    output wire       seq_rst_sync_n,       // sequencer reset, seen in seq_clk
    output wire       seq_live,             // sequencer reset released, asserted in step with seq_clk
    output wire       fifo_write_rst_n,     // core reset, seen in seq_clk
    output wire       shadow_rst_n,         // hresetn two hclk edges late
    output wire       core_ready_hclk,      // core out of reset, as seen in hclk
    output wire       hclk_ready_core,      // hclk side out of reset, as seen in core

    input  wire [3:0] channel_enable,       // active CHANNEL_ENABLE
    input  wire [3:0] channel_idle,
    input  wire [3:0] channel_filling,
    input  wire [3:0] channel_access_busy,
    input  wire       capture_clock_request,

    output reg  [4:0] frame_count,
    output reg        frame_serial,         // number of the next frame, bit 26 first
    output wire [3:0] running,
    output wire [3:0] stop_begin,           // running falls at the next edge
    output wire [3:0] channel_rst_n,
    output wire [3:0] channel_clk,
    output wire       capture_clk
);

    localparam [2:0] STOPPED  = 3'd0;
    localparam [2:0] OPENING  = 3'd1;
    localparam [2:0] WAITING  = 3'd2;
    localparam [2:0] RUNNING  = 3'd3;
    localparam [2:0] DRAINING = 3'd4;
    localparam [2:0] STOPPING = 3'd5;
    localparam [2:0] CLOSING  = 3'd6;
    localparam [2:0] PRELOAD  = 3'd7;

    // ROOT CLOCK MUXES
    cal_clock_mux u_core_root_mux (
        .functional_clk (core_clk),
        .test_clk       (scan_clk),
        .select_test    (test_mode),
        .clk            (core_root_clk)
    );

    cal_clock_mux u_seq_root_mux (
        .functional_clk (seq_clk),
        .test_clk       (scan_clk),
        .select_test    (test_mode),
        .clk            (seq_root_clk)
    );

    cal_clock_mux u_hclk_root_mux (
        .functional_clk (hclk),
        .test_clk       (scan_clk),
        .select_test    (test_mode),
        .clk            (hclk_root)
    );

    // RESET SYNCHRONIZERS
    wire core_rst_seq_n;

    cal_reset_sync u_core_rst_sync (
        .clk        (core_root_clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_rst_sync_n)
    );

    cal_reset_sync u_seq_rst_sync (
        .clk        (seq_root_clk),
        .rst_n      (seq_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (seq_rst_sync_n)
    );

    cal_reset_sync u_core_rst_seq_sync (
        .clk        (seq_root_clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_rst_seq_n)
    );

    cal_reset_sync u_core_rst_hclk_sync (
        .clk        (hclk_root),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_ready_hclk)
    );

    // SEQUENCER RESET IN STEP WITH SEQ_CLK
    // The FIFO's write pointers keep their count through a sequencer reset, so the write side takes the
    // reset's assertion two flops after the one that the port clears, never between edges. Test mode
    // keeps the chain, which drives no reset pin.
    reg seq_live_stage1;
    reg seq_live_stage2;
    reg seq_live_stage3;

    always @(posedge seq_root_clk or negedge seq_rst_n) begin
        if (!seq_rst_n) begin
            seq_live_stage1 <= 1'b0;
        end else begin
            seq_live_stage1 <= 1'b1;
        end
    end

    always @(posedge seq_root_clk) begin
        seq_live_stage2 <= seq_live_stage1;
        seq_live_stage3 <= seq_live_stage2;
    end

    assign seq_live = seq_live_stage3;

    // HCLK RESET
    // hresetn is released in step with hclk, so the slave takes it directly. The
    // core sees it through a synchronizer, and the shadows clear only two hclk
    // edges later, after any copy into the active set has been stopped.
    reg host_up;
    reg shadow_stage1;
    reg shadow_stage2;

    always @(posedge hclk_root or negedge hresetn) begin
        if (!hresetn) begin
            host_up <= 1'b0;
        end else begin
            host_up <= 1'b1;
        end
    end

    cal_sync u_host_up_sync (
        .clk   (core_root_clk),
        .rst_n (core_rst_sync_n),
        .d     (host_up),
        .q     (hclk_ready_core)
    );

    always @(posedge hclk_root) begin
        shadow_stage1 <= hresetn;
        shadow_stage2 <= shadow_stage1;
    end

    // Scan flops must never drive a reset pin, so test mode passes the port through
    assign shadow_rst_n = test_mode ? hresetn : shadow_stage2;

    assign fifo_write_rst_n = core_rst_seq_n;

    // FRAME COUNTER
    always @(posedge core_root_clk or negedge core_rst_sync_n) begin
        if (!core_rst_sync_n) begin
            frame_count <= 5'd0;
        end else begin
            frame_count <= frame_count + 5'd1;
        end
    end

    wire frame_last = (frame_count == 5'd31);

    // FRAME NUMBER
    // The next frame's number goes to the channels one bit a cycle, for their NCO start phase.
    // It steps in the middle of the frame, in two halves a cycle apart, to keep the carry short.
    reg [13:0] number_low;
    reg [12:0] number_high;
    reg        low_wrapped;
    reg [25:0] frame_bits;

    always @(posedge core_root_clk or negedge core_rst_sync_n) begin
        if (!core_rst_sync_n) begin
            number_low   <= 14'd1;
            number_high  <= 13'd0;
            low_wrapped  <= 1'b0;
            frame_bits   <= 26'd1;
            frame_serial <= 1'b0;
        end else begin
            if (frame_count == 5'd16) begin
                number_low  <= number_low + 14'd1;
                low_wrapped <= &number_low;
            end
            if (frame_count == 5'd17 && low_wrapped) begin
                number_high <= number_high + 13'd1;
            end

            if (frame_last) begin
                frame_bits   <= {number_high[11:0], number_low};
                frame_serial <= number_high[12];
            end else begin
                frame_bits   <= {frame_bits[24:0], 1'b0};
                frame_serial <= frame_bits[25];
            end
        end
    end

    // CHANNEL START AND STOP
    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_channel
            reg [2:0] state;
            reg       gate_enable;              // beside the channel gate
            reg       reset_release;
            reg       channel_running;

            wire stop_ready = channel_idle[c] & ~channel_filling[c] & ~channel_access_busy[c];

            assign stop_begin[c] = (state == RUNNING) & ~channel_enable[c];

            always @(posedge core_root_clk or negedge core_rst_sync_n) begin
                if (!core_rst_sync_n) begin
                    state           <= STOPPED;
                    gate_enable     <= 1'b0;
                    reset_release   <= 1'b0;
                    channel_running <= 1'b0;
                end else begin
                    case (state)
                        STOPPED: begin
                            if (channel_enable[c]) begin
                                gate_enable <= 1'b1;
                                state       <= OPENING;
                            end
                        end
                        OPENING: begin
                            state <= WAITING;
                        end
                        WAITING: begin
                            if (frame_last) begin
                                reset_release <= 1'b1;
                                state         <= PRELOAD;
                            end
                        end
                        // The channel takes its frequencies and loads its NCOs in this frame
                        PRELOAD: begin
                            if (frame_last) begin
                                channel_running <= 1'b1;
                                state           <= RUNNING;
                            end
                        end
                        RUNNING: begin
                            if (!channel_enable[c]) begin
                                channel_running <= 1'b0;
                                state           <= DRAINING;
                            end
                        end
                        // The idle flag follows the last released word one cycle late
                        DRAINING: begin
                            state <= STOPPING;
                        end
                        STOPPING: begin
                            if (stop_ready) begin
                                reset_release <= 1'b0;
                                state         <= CLOSING;
                            end
                        end
                        CLOSING: begin
                            gate_enable <= 1'b0;
                            state       <= STOPPED;
                        end
                        default: begin
                            state <= STOPPED;
                        end
                    endcase
                end
            end

            // Scan flops must not drive a channel reset during shift
            assign channel_rst_n[c] = test_mode ? core_rst_n : reset_release;
            assign running[c]       = channel_running;

            cal_clock_gate u_channel_gate (
                .clk         (core_root_clk),
                .enable      (gate_enable),
                .test_enable (scan_en),
                .gated_clk   (channel_clk[c])
            );
        end
    endgenerate

    // CAPTURE GATE
    reg capture_gate_enable;

    always @(posedge core_root_clk or negedge core_rst_sync_n) begin
        if (!core_rst_sync_n) begin
            capture_gate_enable <= 1'b0;
        end else begin
            capture_gate_enable <= capture_clock_request;
        end
    end

    cal_clock_gate u_capture_gate (
        .clk         (core_root_clk),
        .enable      (capture_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

endmodule
