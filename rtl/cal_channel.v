// Hardened calibration channel: demodulation, predistortion and LMS of TONES tones.
`include "cal_tones.vh"

module cal_channel #(
    parameter TONES = `CAL_TONES
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire [11:0]         adc_sample,
    input  wire                env_valid,
    input  wire [2:0]          env_tone,
    input  wire [14:0]         env_amplitude,
    input  wire [15:0]         env_phase,
    input  wire                env_frame,
    output wire                dds_valid,
    output wire [2:0]          dds_tone,
    output wire [31:0]         dds_word,
    output wire                res_valid,
    output wire [2:0]          res_tone,
    output wire [28:0]         res_word,
    input  wire [32*TONES-1:0] cfg_frequency,
    input  wire [16*TONES-1:0] cfg_scale,
    input  wire [4*TONES-1:0]  cfg_gain_step,
    input  wire [4*TONES-1:0]  cfg_phase_step,
    input  wire [TONES-1:0]    cfg_lms_enable,
    input  wire [8:0]          cfg_loop_delay,
    input  wire                tbl_request,
    input  wire                tbl_write,
    input  wire [2:0]          tbl_tone,
    input  wire [7:0]          tbl_bin,
    input  wire [31:0]         tbl_write_data,
    output wire                tbl_done,
    output wire [31:0]         tbl_read_data,
    input  wire                tbl_fill,
    output reg                 stat_idle,
    output wire                stat_filling,
    input  wire                scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [7:0]          scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [7:0]          scan_out
);

    // Scan chains are stitched into the netlist
    assign scan_out = 8'd0;

    // INPUT REGISTERS
    reg signed [11:0]   sample;
    reg [32*TONES-1:0]  frequency;
    reg [16*TONES-1:0]  scale;
    reg [4*TONES-1:0]   gain_step;
    reg [4*TONES-1:0]   phase_step;
    reg [TONES-1:0]     lms_enable;
    reg [8:0]           loop_delay;
    reg                 started;        // frequencies and loop delay taken
    reg                 frame_bit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample <= 12'sd0;
            scale <= {16*TONES{1'b0}};
            gain_step <= {4*TONES{1'b0}};
            phase_step <= {4*TONES{1'b0}};
            lms_enable <= {TONES{1'b0}};
            frame_bit <= 1'b0;
        end else begin
            sample <= adc_sample;
            scale <= cfg_scale;
            gain_step <= cfg_gain_step;
            phase_step <= cfg_phase_step;
            lms_enable <= cfg_lms_enable;
            frame_bit <= env_frame;
        end
    end

    // Frequencies and loop delay are held while the channel runs, so no window ever mixes two settings.
    // They load in the first cycle after reset only, behind a clock gate instead of a hold mux.
    wire setting_load = !started;
    wire setting_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
        end else begin
            started <= 1'b1;
        end
    end

    cal_clock_gate u_setting_gate (
        .clk         (clk),
        .enable      (setting_load),
        .test_enable (scan_en),
        .gated_clk   (setting_clk)
    );

    always @(posedge setting_clk or negedge rst_n) begin
        if (!rst_n) begin
            frequency <= {32*TONES{1'b0}};
            loop_delay <= 9'd0;
        end else begin
            frequency <= cfg_frequency;
            loop_delay <= cfg_loop_delay;
        end
    end

    // GATE CHECK
    always @(posedge clk) begin
        if (rst_n && !started) begin
            assert (setting_load);
        end
    end

    // FRAME AND WINDOWS
    wire               run;
    wire               preload_step;
    wire               preload_load;
    wire [4:0]         frame_index;
    wire [TONES-1:0]   write_strobe;
    wire [TONES-1:0]   read_strobe;
    wire [TONES-1:0]   first;
    wire [5*TONES-1:0] read_index;

    cal_ch_scheduler #(
        .TONES (TONES)
    ) u_scheduler (
        .clk          (clk),
        .rst_n        (rst_n),
        .loop_delay   (loop_delay),
        .run          (run),
        .preload_step (preload_step),
        .preload_load (preload_load),
        .frame_index  (frame_index),
        .write_strobe (write_strobe),
        .read_strobe  (read_strobe),
        .first        (first),
        .read_index   (read_index)
    );

    // FILL
    wire       filling;
    wire [7:0] fill_bin;

    cal_ch_fill u_fill (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (tbl_fill),
        .filling (filling),
        .bin     (fill_bin)
    );

    assign stat_filling = filling;

    // PREDISTORTION
    wire [TONES-1:0]    predistort_read;
    wire [7:0]          predistort_bin;
    wire                word_valid;
    wire [2:0]          word_tone;
    wire [14:0]         word_amplitude;
    wire [9:0]          word_phase;
    wire [32*TONES-1:0] table_data;
    wire                predistort_issue;
    wire [14:0]         predistort_amplitude;
    wire [15:0]         predistort_gain;
    wire signed [19:0]  result_re;
    wire signed [19:0]  result_im;
    wire                predistort_busy;

    cal_ch_predistort #(
        .TONES (TONES)
    ) u_predistort (
        .clk            (clk),
        .rst_n          (rst_n),
        .env_valid      (env_valid),
        .env_tone       (env_tone),
        .env_amplitude  (env_amplitude),
        .env_phase      (env_phase),
        .filling        (filling),
        .table_read     (predistort_read),
        .table_bin      (predistort_bin),
        .word_valid     (word_valid),
        .word_tone      (word_tone),
        .word_amplitude (word_amplitude),
        .word_phase     (word_phase),
        .table_data     (table_data),
        .cmac_issue     (predistort_issue),
        .cmac_amplitude (predistort_amplitude),
        .cmac_gain      (predistort_gain),
        .cmac_result    (result_re[15:0]),
        .dds_valid      (dds_valid),
        .dds_tone       (dds_tone),
        .dds_word       (dds_word),
        .busy           (predistort_busy)
    );

    // HOST ACCESS
    wire [TONES-1:0] host_access;
    wire             host_write;
    wire [7:0]       host_bin;
    wire [31:0]      host_data;
    wire             host_busy;

    cal_ch_host #(
        .TONES (TONES)
    ) u_host (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .request         (tbl_request),
        .write           (tbl_write),
        .tone            (tbl_tone),
        .bin             (tbl_bin),
        .write_data      (tbl_write_data),
        .filling         (filling),
        .predistort_read (predistort_read),
        .table_data      (table_data),
        .access          (host_access),
        .access_write    (host_write),
        .access_bin      (host_bin),
        .access_data     (host_data),
        .done            (tbl_done),
        .read_data       (tbl_read_data),
        .busy            (host_busy)
    );

    // TONES
    wire [26*TONES-1:0] reference_words;
    wire [29*TONES-1:0] sums_i;
    wire [29*TONES-1:0] sums_q;
    wire [TONES-1:0]    lms_read;
    wire [7:0]          lms_bin;
    wire [TONES-1:0]    lms_update;
    wire [31:0]         lms_entry;
    wire [TONES-1:0]    lms_ready;
    wire [TONES-1:0]    lms_idle;
    wire [32*TONES-1:0] lms_data;

    genvar t;
    generate
        for (t = 0; t < TONES; t = t + 1) begin : g_tone
            wire signed [11:0] cosine;
            wire signed [11:0] minus_sine;
            wire signed [23:0] product_i;
            wire signed [23:0] product_q;

            cal_ch_nco u_nco (
                .clk        (clk),
                .rst_n      (rst_n),
                .run        (run),
                .step       (preload_step),
                .load       (preload_load),
                .frame_bit  (frame_bit),
                .frequency  (frequency[32*t +: 32]),
                .cosine     (cosine),
                .minus_sine (minus_sine)
            );

            cal_ch_mixer u_mixer (
                .clk        (clk),
                .rst_n      (rst_n),
                .sample     (sample),
                .cosine     (cosine),
                .minus_sine (minus_sine),
                .product_i  (product_i),
                .product_q  (product_q)
            );

            cal_ch_integrator u_integrator (
                .clk       (clk),
                .rst_n     (rst_n),
                .first     (first[t]),
                .product_i (product_i),
                .product_q (product_q),
                .total_i   (sums_i[29*t +: 29]),
                .total_q   (sums_q[29*t +: 29])
            );

            cal_ch_ref_delay u_ref_delay (
                .clk             (clk),
                .rst_n           (rst_n),
                .scan_en         (scan_en),
                .write           (write_strobe[t]),
                .write_index     (frame_index),
                .write_valid     (word_valid && word_tone == t),
                .write_amplitude (word_amplitude),
                .write_phase     (word_phase),
                .read_index      (read_index[5*t +: 5]),
                .read_word       (reference_words[26*t +: 26])
            );

            wire        sram_enable;
            wire        sram_write;
            wire [7:0]  sram_address;
            wire [31:0] sram_write_data;

            cal_ch_table_port u_table_port (
                .clk             (clk),
                .rst_n           (rst_n),
                .filling         (filling),
                .fill_bin        (fill_bin),
                .predistort_read (predistort_read[t]),
                .predistort_bin  (predistort_bin),
                .host_access     (host_access[t]),
                .host_write      (host_write),
                .host_bin        (host_bin),
                .host_data       (host_data),
                .lms_read        (lms_read[t]),
                .lms_bin         (lms_bin),
                .lms_update      (lms_update[t]),
                .lms_entry       (lms_entry),
                .read_data       (table_data[32*t +: 32]),
                .lms_ready       (lms_ready[t]),
                .lms_idle        (lms_idle[t]),
                .lms_data        (lms_data[32*t +: 32]),
                .sram_enable     (sram_enable),
                .sram_write      (sram_write),
                .sram_address    (sram_address),
                .sram_write_data (sram_write_data)
            );

            cal_sram_256x32 u_table (
                .clk        (clk),
                .enable     (sram_enable),
                .write      (sram_write),
                .address    (sram_address),
                .write_data (sram_write_data),
                .read_data  (table_data[32*t +: 32])
            );
        end
    endgenerate

    // LMS
    wire                lms_issue;
    wire [4:0]          lms_tag;
    wire signed [17:0]  lms_a;
    wire signed [17:0]  lms_b;
    wire signed [17:0]  lms_c;
    wire signed [17:0]  lms_d;
    wire signed [19:0]  lms_k;
    wire                lms_shift_long;
    wire                result_valid;
    wire [4:0]          result_tag;

    cal_ch_lms #(
        .TONES (TONES)
    ) u_lms (
        .clk              (clk),
        .rst_n            (rst_n),
        .filling          (filling),
        .read_strobe      (read_strobe),
        .reference_words  (reference_words),
        .dump             (first),
        .sums_i           (sums_i),
        .sums_q           (sums_q),
        .scale            (scale),
        .gain_step        (gain_step),
        .phase_step       (phase_step),
        .lms_enable       (lms_enable),
        .predistort_issue (predistort_issue),
        .cmac_issue       (lms_issue),
        .cmac_tag         (lms_tag),
        .cmac_a           (lms_a),
        .cmac_b           (lms_b),
        .cmac_c           (lms_c),
        .cmac_d           (lms_d),
        .cmac_k           (lms_k),
        .cmac_shift_long  (lms_shift_long),
        .result_valid     (result_valid),
        .result_tag       (result_tag),
        .result_re        (result_re),
        .result_im        (result_im),
        .table_read       (lms_read),
        .table_bin        (lms_bin),
        .table_update     (lms_update),
        .table_entry      (lms_entry),
        .table_ready      (lms_ready),
        .table_idle       (lms_idle),
        .table_data       (lms_data),
        .res_valid        (res_valid),
        .res_tone         (res_tone),
        .res_word         (res_word)
    );

    // CMAC
    // Predistortion always wins; the LMS has already stood back in that cycle.
    cal_ch_cmac u_cmac (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .issue        (predistort_issue || lms_issue),
        .issue_tag    (predistort_issue ? 5'd0 : lms_tag),
        .operand_a    (predistort_issue ? {3'd0, predistort_amplitude} : lms_a),
        .operand_b    (predistort_issue ? 18'sd0 : lms_b),
        .operand_c    (predistort_issue ? {2'd0, predistort_gain} : lms_c),
        .operand_d    (predistort_issue ? 18'sd0 : lms_d),
        .operand_k    (predistort_issue ? 20'sd0 : lms_k),
        .shift_long   (predistort_issue || lms_shift_long),
        .result_valid (result_valid),
        .result_tag   (result_tag),
        .result_re    (result_re),
        .result_im    (result_im)
    );

    // STATUS
    // Registered, so it shows the cycle before and counts an input of that cycle as busy.
    wire busy = predistort_busy || env_valid || host_busy || tbl_request
             || filling || tbl_fill || (lms_idle != {TONES{1'b1}});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_idle <= 1'b0;
        end else begin
            stat_idle <= !busy;
        end
    end

endmodule
