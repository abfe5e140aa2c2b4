// Aegirine-CAL top level: host and sequencer ports, configuration, clock control and capture around four channels.
`include "cal_tones.vh"

module aegirine_cal (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_clk,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,

    input  wire [47:0]  adc_sample,
    output wire [3:0]   dds_valid,
    output wire [11:0]  dds_tone,
    output wire [127:0] dds_word,

    input  wire         seq_clk,
    input  wire         seq_rst_n,
    input  wire         seq_valid,
    output wire         seq_ready,
    input  wire [35:0]  seq_word,

    input  wire         hclk,
    input  wire         hresetn,
    input  wire         hsel,
    input  wire [17:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire         hready,
    input  wire [31:0]  hwdata,
    output wire         hreadyout,
    output wire         hresp,
    output wire [31:0]  hrdata
);

    // The channels take the same count from the same header, since a hardened block is built at one
    localparam TONES      = `CAL_TONES;
    localparam BANK_BITS  = 9 + 57 * TONES;
    localparam FREQUENCY  = 9 + TONES;
    localparam SCALE      = FREQUENCY + 32 * TONES;
    localparam GAIN_STEP  = SCALE + 16 * TONES;
    localparam PHASE_STEP = GAIN_STEP + 4 * TONES;

    // CLOCKS, RESETS AND CHANNEL CONTROL
    wire       core_root_clk;
    wire       seq_root_clk;
    wire       hclk_root;
    wire       core_rst_sync_n;
    wire       seq_rst_sync_n;
    wire       seq_live;
    wire       fifo_write_rst_n;
    wire       shadow_rst_n;
    wire       core_ready_hclk;
    wire       hclk_ready_core;
    wire [3:0] channel_enable;
    wire [3:0] stat_idle;
    wire [3:0] stat_filling;
    wire [3:0] channel_busy;
    wire [3:0] fill_starting;
    wire       capture_clock_request;
    wire [4:0] frame_count;
    wire       frame_serial;
    wire [3:0] running;
    wire [3:0] stop_begin;
    wire [3:0] channel_rst_n;
    wire [3:0] channel_clk;
    wire       capture_clk;

    top_clock_control u_clock_control (
        .core_clk              (core_clk),
        .seq_clk               (seq_clk),
        .hclk                  (hclk),
        .scan_clk              (scan_clk),
        .test_mode             (test_mode),
        .scan_en               (scan_en),
        .core_rst_n            (core_rst_n),
        .seq_rst_n             (seq_rst_n),
        .hresetn               (hresetn),
        .core_root_clk         (core_root_clk),
        .seq_root_clk          (seq_root_clk),
        .hclk_root             (hclk_root),
        .core_rst_sync_n       (core_rst_sync_n),
        .seq_rst_sync_n        (seq_rst_sync_n),
        .seq_live              (seq_live),
        .fifo_write_rst_n      (fifo_write_rst_n),
        .shadow_rst_n          (shadow_rst_n),
        .core_ready_hclk       (core_ready_hclk),
        .hclk_ready_core       (hclk_ready_core),
        .channel_enable        (channel_enable),
        .channel_idle          (stat_idle),
        .channel_filling       (stat_filling),
        .channel_access_busy   (channel_busy),
        .capture_clock_request (capture_clock_request),
        .frame_count           (frame_count),
        .frame_serial          (frame_serial),
        .running               (running),
        .stop_begin            (stop_begin),
        .channel_rst_n         (channel_rst_n),
        .channel_clk           (channel_clk),
        .capture_clk           (capture_clk)
    );

    // SEQUENCER FIFO AND DISPATCHER
    wire        head_valid;
    wire [35:0] head_word;
    wire        head_pop;
    wire        drop_clear;
    wire [15:0] drop_count;
    wire [3:0]  env_valid;
    wire [11:0] env_tone;
    wire [59:0] env_amplitude;
    wire [63:0] env_phase;

    top_seq_fifo u_seq_fifo (
        .scan_en     (scan_en),
        .seq_clk     (seq_root_clk),
        .write_rst_n (fifo_write_rst_n),
        .seq_rst_n   (seq_rst_sync_n),
        .seq_live    (seq_live),
        .seq_valid   (seq_valid),
        .seq_word    (seq_word),
        .seq_ready   (seq_ready),
        .core_clk    (core_root_clk),
        .read_rst_n  (core_rst_sync_n),
        .head_pop    (head_pop),
        .head_valid  (head_valid),
        .head_word   (head_word)
    );

    top_dispatcher #(
        .TONES (TONES)
    ) u_dispatcher (
        .scan_en       (scan_en),
        .clk           (core_root_clk),
        .rst_n         (core_rst_sync_n),
        .frame_count   (frame_count),
        .running       (running),
        .stop_begin    (stop_begin),
        .filling       (stat_filling),
        .fill_starting (fill_starting),
        .head_valid    (head_valid),
        .head_word     (head_word),
        .head_pop      (head_pop),
        .drop_clear    (drop_clear),
        .drop_count    (drop_count),
        .env_valid     (env_valid),
        .env_tone      (env_tone),
        .env_amplitude (env_amplitude),
        .env_phase     (env_phase)
    );

    // AHB-LITE SLAVE
    wire        core_ready;
    wire        bus_write_enable;
    wire [11:2] bus_write_address;
    wire [31:0] bus_write_data;
    wire [11:2] bus_read_address;
    wire [31:0] global_read_data;
    wire [31:0] channel_read_data [0:3];
    wire        commit_start;
    wire        commit_pending;
    wire        commit_busy;
    wire        access_start;
    wire [17:2] access_address;
    wire        access_write;
    wire [31:0] access_write_data;
    wire        access_busy;
    wire        access_done;
    wire        access_error;
    wire [31:0] access_read_data;

    // The banks of the two channels south of the spine (0 and 3) and of the two north of it are
    // gathered in their own arm, so that one 32-bit word from each arm reaches the slave.
    (* keep *) wire [31:0] south_read_data = channel_read_data[0] | channel_read_data[3];
    (* keep *) wire [31:0] north_read_data = channel_read_data[1] | channel_read_data[2];
    wire [31:0] bank_read_data = global_read_data | south_read_data | north_read_data;

    top_ahb_slave #(
        .TONES (TONES)
    ) u_ahb_slave (
        .hclk              (hclk_root),
        .hclk_rst_n        (hresetn),
        .core_ready_sync   (core_ready_hclk),
        .core_ready        (core_ready),
        .hsel              (hsel),
        .haddr             (haddr),
        .htrans            (htrans),
        .hwrite            (hwrite),
        .hsize             (hsize),
        .hready            (hready),
        .hwdata            (hwdata),
        .hreadyout         (hreadyout),
        .hresp             (hresp),
        .hrdata            (hrdata),
        .bus_write_enable  (bus_write_enable),
        .bus_write_address (bus_write_address),
        .bus_write_data    (bus_write_data),
        .bus_read_address  (bus_read_address),
        .bank_read_data    (bank_read_data),
        .commit_start      (commit_start),
        .commit_pending    (commit_pending),
        .commit_busy       (commit_busy),
        .access_start      (access_start),
        .access_address    (access_address),
        .access_write      (access_write),
        .access_write_data (access_write_data),
        .access_busy       (access_busy),
        .access_done       (access_done),
        .access_error      (access_error),
        .access_read_data  (access_read_data)
    );

    // COMMIT
    wire apply;

    top_commit u_commit (
        .hclk           (hclk_root),
        .hclk_rst_n     (hresetn),
        .core_ready     (core_ready),
        .commit_start   (commit_start),
        .commit_pending (commit_pending),
        .commit_busy    (commit_busy),
        .core_clk       (core_root_clk),
        .core_rst_n     (core_rst_sync_n),
        .host_ready     (hclk_ready_core),
        .apply          (apply)
    );

    // CONFIGURATION BANKS
    wire [BANK_BITS-1:0] channel_config [0:3];

    top_config_bank #(
        .TONES   (TONES),
        .CHANNEL (4)
    ) u_bank_global (
        .scan_en       (scan_en),
        .hclk          (hclk_root),
        .hclk_rst_n    (shadow_rst_n),
        .write_enable  (bus_write_enable),
        .write_address (bus_write_address),
        .write_data    (bus_write_data),
        .read_address  (bus_read_address),
        .read_data     (global_read_data),
        .core_clk      (core_root_clk),
        .core_rst_n    (core_rst_sync_n),
        .apply         (apply),
        .active        (channel_enable)
    );

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_bank
            top_config_bank #(
                .TONES   (TONES),
                .CHANNEL (c)
            ) u_bank (
                .scan_en       (scan_en),
                .hclk          (hclk_root),
                .hclk_rst_n    (shadow_rst_n),
                .write_enable  (bus_write_enable),
                .write_address (bus_write_address),
                .write_data    (bus_write_data),
                .read_address  (bus_read_address),
                .read_data     (channel_read_data[c]),
                .core_clk      (core_root_clk),
                .core_rst_n    (core_rst_sync_n),
                .apply         (apply),
                .active        (channel_config[c])
            );
        end
    endgenerate

    // CORE ACCESS
    wire [3:0]   capture_active;
    wire [3:0]   capture_done;
    wire [35:0]  capture_count;
    wire [3:0]   capture_arm;
    wire [3:0]   tbl_request;
    wire         tbl_write;
    wire [2:0]   tbl_tone;
    wire [7:0]   tbl_bin;
    wire [31:0]  tbl_write_data;
    wire [3:0]   tbl_done;
    wire [127:0] tbl_read_data;
    wire [3:0]   tbl_fill;
    wire         capture_read_request;
    wire [1:0]   capture_read_channel;
    wire [7:0]   capture_read_index;
    wire         capture_read_done;
    wire [31:0]  capture_read_data;

    top_core_access u_core_access (
        .scan_en              (scan_en),
        .hclk                 (hclk_root),
        .hclk_rst_n           (hresetn),
        .core_ready           (core_ready),
        .access_start         (access_start),
        .access_address       (access_address),
        .access_write         (access_write),
        .access_write_data    (access_write_data),
        .access_busy          (access_busy),
        .access_done          (access_done),
        .access_error         (access_error),
        .access_read_data     (access_read_data),
        .clk                  (core_root_clk),
        .rst_n                (core_rst_sync_n),
        .running              (running),
        .filling              (stat_filling),
        .capture_active       (capture_active),
        .capture_done         (capture_done),
        .capture_count        (capture_count),
        .drop_count           (drop_count),
        .drop_clear           (drop_clear),
        .capture_arm          (capture_arm),
        .tbl_request          (tbl_request),
        .tbl_write            (tbl_write),
        .tbl_tone             (tbl_tone),
        .tbl_bin              (tbl_bin),
        .tbl_write_data       (tbl_write_data),
        .tbl_done             (tbl_done),
        .tbl_read_data        (tbl_read_data),
        .tbl_fill             (tbl_fill),
        .channel_busy         (channel_busy),
        .fill_starting        (fill_starting),
        .capture_read_request (capture_read_request),
        .capture_read_channel (capture_read_channel),
        .capture_read_index   (capture_read_index),
        .capture_read_done    (capture_read_done),
        .capture_read_data    (capture_read_data)
    );

    // CAPTURE
    wire [3:0]   res_valid;
    wire [11:0]  res_tone;
    wire [115:0] res_word;

    top_capture u_capture (
        .clk            (core_root_clk),
        .rst_n          (core_rst_sync_n),
        .capture_clk    (capture_clk),
        .running        (running),
        .frame_count    (frame_count),
        .res_valid      (res_valid),
        .res_tone       (res_tone),
        .res_word       (res_word),
        .arm            (capture_arm),
        .read_request   (capture_read_request),
        .read_channel   (capture_read_channel),
        .read_index     (capture_read_index),
        .read_done      (capture_read_done),
        .read_data      (capture_read_data),
        .capture_active (capture_active),
        .capture_done   (capture_done),
        .capture_count  (capture_count),
        .clock_request  (capture_clock_request)
    );

    // ADC AND DDS PORTS
    wire [47:0]  channel_sample;
    wire [3:0]   channel_dds_valid;
    wire [11:0]  channel_dds_tone;
    wire [127:0] channel_dds_word;

    top_adc_pipe u_adc_pipe (
        .clk            (core_root_clk),
        .adc_sample     (adc_sample),
        .channel_sample (channel_sample)
    );

    top_dds_out u_dds_out (
        .clk           (core_root_clk),
        .rst_n         (core_rst_sync_n),
        .running       (running),
        .channel_valid (channel_dds_valid),
        .channel_tone  (channel_dds_tone),
        .channel_word  (channel_dds_word),
        .dds_valid     (dds_valid),
        .dds_tone      (dds_tone),
        .dds_word      (dds_word)
    );

    // CHANNELS
    // Chains are stitched after synthesis, so the channel scan pins stay open here
    wire [31:0] channel_scan_out;

    assign scan_out = 8'd0;

    cal_channel u_ch0 (
        .clk            (channel_clk[0]),
        .rst_n          (channel_rst_n[0]),
        .adc_sample     (channel_sample[11:0]),
        .env_valid      (env_valid[0]),
        .env_tone       (env_tone[2:0]),
        .env_amplitude  (env_amplitude[14:0]),
        .env_phase      (env_phase[15:0]),
        .env_frame      (frame_serial),
        .dds_valid      (channel_dds_valid[0]),
        .dds_tone       (channel_dds_tone[2:0]),
        .dds_word       (channel_dds_word[31:0]),
        .res_valid      (res_valid[0]),
        .res_tone       (res_tone[2:0]),
        .res_word       (res_word[28:0]),
        .cfg_frequency  (channel_config[0][FREQUENCY +: 32 * TONES]),
        .cfg_scale      (channel_config[0][SCALE +: 16 * TONES]),
        .cfg_gain_step  (channel_config[0][GAIN_STEP +: 4 * TONES]),
        .cfg_phase_step (channel_config[0][PHASE_STEP +: 4 * TONES]),
        .cfg_lms_enable (channel_config[0][9 +: TONES]),
        .cfg_loop_delay (channel_config[0][8:0]),
        .tbl_request    (tbl_request[0]),
        .tbl_write      (tbl_write),
        .tbl_tone       (tbl_tone),
        .tbl_bin        (tbl_bin),
        .tbl_write_data (tbl_write_data),
        .tbl_done       (tbl_done[0]),
        .tbl_read_data  (tbl_read_data[31:0]),
        .tbl_fill       (tbl_fill[0]),
        .stat_idle      (stat_idle[0]),
        .stat_filling   (stat_filling[0]),
        .scan_en        (scan_en),
        .scan_in        (8'd0),
        .scan_out       (channel_scan_out[7:0])
    );

    cal_channel u_ch1 (
        .clk            (channel_clk[1]),
        .rst_n          (channel_rst_n[1]),
        .adc_sample     (channel_sample[23:12]),
        .env_valid      (env_valid[1]),
        .env_tone       (env_tone[5:3]),
        .env_amplitude  (env_amplitude[29:15]),
        .env_phase      (env_phase[31:16]),
        .env_frame      (frame_serial),
        .dds_valid      (channel_dds_valid[1]),
        .dds_tone       (channel_dds_tone[5:3]),
        .dds_word       (channel_dds_word[63:32]),
        .res_valid      (res_valid[1]),
        .res_tone       (res_tone[5:3]),
        .res_word       (res_word[57:29]),
        .cfg_frequency  (channel_config[1][FREQUENCY +: 32 * TONES]),
        .cfg_scale      (channel_config[1][SCALE +: 16 * TONES]),
        .cfg_gain_step  (channel_config[1][GAIN_STEP +: 4 * TONES]),
        .cfg_phase_step (channel_config[1][PHASE_STEP +: 4 * TONES]),
        .cfg_lms_enable (channel_config[1][9 +: TONES]),
        .cfg_loop_delay (channel_config[1][8:0]),
        .tbl_request    (tbl_request[1]),
        .tbl_write      (tbl_write),
        .tbl_tone       (tbl_tone),
        .tbl_bin        (tbl_bin),
        .tbl_write_data (tbl_write_data),
        .tbl_done       (tbl_done[1]),
        .tbl_read_data  (tbl_read_data[63:32]),
        .tbl_fill       (tbl_fill[1]),
        .stat_idle      (stat_idle[1]),
        .stat_filling   (stat_filling[1]),
        .scan_en        (scan_en),
        .scan_in        (8'd0),
        .scan_out       (channel_scan_out[15:8])
    );

    cal_channel u_ch2 (
        .clk            (channel_clk[2]),
        .rst_n          (channel_rst_n[2]),
        .adc_sample     (channel_sample[35:24]),
        .env_valid      (env_valid[2]),
        .env_tone       (env_tone[8:6]),
        .env_amplitude  (env_amplitude[44:30]),
        .env_phase      (env_phase[47:32]),
        .env_frame      (frame_serial),
        .dds_valid      (channel_dds_valid[2]),
        .dds_tone       (channel_dds_tone[8:6]),
        .dds_word       (channel_dds_word[95:64]),
        .res_valid      (res_valid[2]),
        .res_tone       (res_tone[8:6]),
        .res_word       (res_word[86:58]),
        .cfg_frequency  (channel_config[2][FREQUENCY +: 32 * TONES]),
        .cfg_scale      (channel_config[2][SCALE +: 16 * TONES]),
        .cfg_gain_step  (channel_config[2][GAIN_STEP +: 4 * TONES]),
        .cfg_phase_step (channel_config[2][PHASE_STEP +: 4 * TONES]),
        .cfg_lms_enable (channel_config[2][9 +: TONES]),
        .cfg_loop_delay (channel_config[2][8:0]),
        .tbl_request    (tbl_request[2]),
        .tbl_write      (tbl_write),
        .tbl_tone       (tbl_tone),
        .tbl_bin        (tbl_bin),
        .tbl_write_data (tbl_write_data),
        .tbl_done       (tbl_done[2]),
        .tbl_read_data  (tbl_read_data[95:64]),
        .tbl_fill       (tbl_fill[2]),
        .stat_idle      (stat_idle[2]),
        .stat_filling   (stat_filling[2]),
        .scan_en        (scan_en),
        .scan_in        (8'd0),
        .scan_out       (channel_scan_out[23:16])
    );

    cal_channel u_ch3 (
        .clk            (channel_clk[3]),
        .rst_n          (channel_rst_n[3]),
        .adc_sample     (channel_sample[47:36]),
        .env_valid      (env_valid[3]),
        .env_tone       (env_tone[11:9]),
        .env_amplitude  (env_amplitude[59:45]),
        .env_phase      (env_phase[63:48]),
        .env_frame      (frame_serial),
        .dds_valid      (channel_dds_valid[3]),
        .dds_tone       (channel_dds_tone[11:9]),
        .dds_word       (channel_dds_word[127:96]),
        .res_valid      (res_valid[3]),
        .res_tone       (res_tone[11:9]),
        .res_word       (res_word[115:87]),
        .cfg_frequency  (channel_config[3][FREQUENCY +: 32 * TONES]),
        .cfg_scale      (channel_config[3][SCALE +: 16 * TONES]),
        .cfg_gain_step  (channel_config[3][GAIN_STEP +: 4 * TONES]),
        .cfg_phase_step (channel_config[3][PHASE_STEP +: 4 * TONES]),
        .cfg_lms_enable (channel_config[3][9 +: TONES]),
        .cfg_loop_delay (channel_config[3][8:0]),
        .tbl_request    (tbl_request[3]),
        .tbl_write      (tbl_write),
        .tbl_tone       (tbl_tone),
        .tbl_bin        (tbl_bin),
        .tbl_write_data (tbl_write_data),
        .tbl_done       (tbl_done[3]),
        .tbl_read_data  (tbl_read_data[127:96]),
        .tbl_fill       (tbl_fill[3]),
        .stat_idle      (stat_idle[3]),
        .stat_filling   (stat_filling[3]),
        .scan_en        (scan_en),
        .scan_in        (8'd0),
        .scan_out       (channel_scan_out[31:24])
    );

endmodule
