`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int WINDOW = 256;                // checked bits behind each chain's first arrival
    localparam real HALF_PERIOD = 20.0;         // 25 MHz scan clock

    int length [CHAINS];
    int arrival [CHAINS];
    int mismatches [CHAINS];
    int cycles;
    int seed;
    logic [CHAINS-1:0] history [$];

    logic scan_clk = 1'b0;
    logic scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = 'x;           // nothing known enters ahead of the pattern
    wire [CHAINS-1:0] scan_out;

    // DESIGN UNDER TEST
`ifdef SCAN_TOP
    aegirine_cal dut (
        .core_clk   (1'b0),
        .core_rst_n (1'b1),
        .scan_clk   (scan_clk),
        .test_mode  (1'b1),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .adc_sample (48'd0),
        .seq_clk    (1'b0),
        .seq_rst_n  (1'b1),
        .seq_valid  (1'b0),
        .seq_word   (36'd0),
        .hclk       (1'b0),
        .hresetn    (1'b1),
        .hsel       (1'b0),
        .htrans     (2'd0),
        .hwrite     (1'b0),
        .hsize      (3'd0),
        .hready     (1'b1),
        .haddr      (18'd0),
        .hwdata     (32'd0)
    );
`else
    // The channel's scan clock is its own clock pin
    cal_channel dut (
        .clk            (scan_clk),
        .rst_n          (1'b1),
        .adc_sample     (12'd0),
        .env_valid      (1'b0),
        .env_tone       (3'd0),
        .env_amplitude  (15'd0),
        .env_phase      (16'd0),
        .cfg_frequency  (128'd0),
        .cfg_scale      (64'd0),
        .cfg_gain_step  (16'd0),
        .cfg_phase_step (16'd0),
        .cfg_lms_enable (4'd0),
        .cfg_loop_delay (9'd0),
        .tbl_request    (1'b0),
        .tbl_write      (1'b0),
        .tbl_tone       (3'd0),
        .tbl_bin        (8'd0),
        .tbl_write_data (32'd0),
        .tbl_fill       (1'b0),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );
`endif

    always #(HALF_PERIOD) scan_clk = ~scan_clk;

    // SHIFT
    // Inputs change and outputs are read on the falling edge, half a period from either
    // rising edge. The netlist starts at X, so a chain's output stays X until the first
    // bit has passed every flop: the first known bit must come after exactly its length.
    initial begin
        int longest;
        int failed;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        longest = 0;
        for (int k = 0; k < CHAINS; k++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
                $fatal(1, "no +length%0d", k);
            end
            longest = (length[k] > longest) ? length[k] : longest;
            arrival[k] = -1;
            mismatches[k] = 0;
        end
        cycles = longest + WINDOW;

        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge scan_clk);
            for (int k = 0; k < CHAINS; k++) begin
                if (arrival[k] < 0 && !$isunknown(scan_out[k])) begin
                    arrival[k] = cycle;
                end
                if (cycle >= length[k] && cycle < length[k] + WINDOW
                    && scan_out[k] !== history[cycle - length[k]][k]) begin
                    if (mismatches[k] < 4) begin
                        $display("chain %0d: cycle %0d: scan_out %b, expected %b", k, cycle,
                            scan_out[k], history[cycle - length[k]][k]);
                    end
                    mismatches[k]++;
                end
            end
            scan_in = $urandom;
            history.push_back(scan_in);
        end

        // Results
        failed = 0;
        for (int k = 0; k < CHAINS; k++) begin
            if (arrival[k] != length[k] || mismatches[k] != 0) begin
                failed++;
                $display("chain %0d: FAIL: length %0d, %s, %0d of %0d bits wrong", k, length[k],
                    (arrival[k] < 0) ? "no known bit came out" : $sformatf("first known bit after %0d cycles", arrival[k]),
                    mismatches[k], WINDOW);
            end else begin
                $display("chain %0d: pass: length %0d, %0d bits", k, length[k], WINDOW);
            end
        end
        $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
        if (failed != 0) begin
            $fatal(1, "scan shift failed on %0d chains", failed);
        end
        $finish;
    end

endmodule
