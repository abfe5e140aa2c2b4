`timescale 1ns/1ps

module aegirine_cal_tb;

  import cal_model_pkg::*;
  import aom_model_pkg::*;

  localparam int CHANNELS = 4;
  localparam int AHB_PATIENCE = 600;           // hclk cycles before a transfer counts as hung
  localparam int FIFO_DEPTH = 16;
  localparam real RESET_NS = 100.0;
  localparam real WATCHDOG_NS = 2_500_000.0;
  localparam int STATED_LATENCY = 8;
  localparam int CLOSED_LOOP_SCALE = 16'h2D00;
  localparam bit [31:0] TEN_MHZ = 32'd277094664;      // round(10 / 155 * 2^32)

  // clock edges in ps, and how far the bench keeps reset changes from them
  localparam longint SEQ_START_PS = 1300;
  localparam longint SEQ_HALF_PS = 5000;
  localparam longint HCLK_START_PS = 2700;
  localparam longint HCLK_HALF_PS = 10000;
  localparam longint RESET_CLEAR_PS = 400;
  localparam longint RESET_SETTLE_PS = 300;           // a reset counts as seen at an edge only this long after it
  localparam longint SCAN_PERIOD_PS = 40000;

  localparam bit [17:0] A_ID = 18'h00000;
  localparam bit [17:0] A_ENABLE = 18'h00004;
  localparam bit [17:0] A_COMMIT = 18'h00008;
  localparam bit [17:0] A_COMMIT_STATUS = 18'h0000C;
  localparam bit [17:0] A_STATUS = 18'h00010;
  localparam bit [17:0] A_FILL = 18'h00014;
  localparam bit [17:0] A_ARM = 18'h00018;
  localparam bit [17:0] A_DROP = 18'h0001C;

  // PORTS

  logic         core_clk;
  logic         core_rst_n;
  logic         scan_clk;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  logic [47:0]  adc_sample;
  wire  [3:0]   dds_valid;
  wire  [11:0]  dds_tone;
  wire  [127:0] dds_word;
  logic         seq_clk;
  logic         seq_rst_n;
  logic         seq_valid;
  wire          seq_ready;
  logic [35:0]  seq_word;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  wire          hready;
  logic [17:0]  haddr;
  logic [31:0]  hwdata;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;

  logic         random_pins;                    // before the first reset every input is random
  logic         random_hready;

  // reset and test pin levels, set by class code and driven by the process under PINS
  logic         core_rst_n_level;
  logic         seq_rst_n_level;
  logic         hresetn_level;
  logic         test_mode_level;
  logic         scan_en_level;

  assign hready = random_pins ? random_hready : hreadyout;

  aegirine_cal dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .adc_sample (adc_sample),
    .dds_valid  (dds_valid),
    .dds_tone   (dds_tone),
    .dds_word   (dds_word),
    .seq_clk    (seq_clk),
    .seq_rst_n  (seq_rst_n),
    .seq_valid  (seq_valid),
    .seq_ready  (seq_ready),
    .seq_word   (seq_word),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hready     (hready),
    .haddr      (haddr),
    .hwdata     (hwdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata)
  );

  // BENCH STATE

  string  test_name;
  int     errors;
  int     notes;
  longint cyc;                                  // rising core edges so far
  real    core_period;
  longint core_half_ps;
  bit     scan_running;

  bit     judged;                               // outputs are judged once the first reset has acted
  longint frame_origin;                         // cycle with frame count 0 after the last core reset
  bit     core_up;
  longint core_reset_cycle;
  int     latency_seen;

  // reset ports as the bench last drove them, in ps
  longint core_fall_ps;
  longint core_rise_ps;
  longint seq_fall_ps;
  longint seq_rise_ps;
  longint host_fall_ps;
  longint host_rise_ps;

  channel_model models[CHANNELS][$];
  aom_channel   aom[CHANNELS];
  bit     chan_active[CHANNELS];
  bit     chan_failed[CHANNELS];
  int     adc_mode[CHANNELS];                   // 0 quiet, 1 AOM
  int     dds_count[CHANNELS];

  // configuration: shadow as written, active as committed
  bit [3:0]  shadow_enable;
  bit [8:0]  shadow_delay[CHANNELS];
  bit [3:0]  shadow_lms[CHANNELS];
  bit [31:0] shadow_frequency[CHANNELS][TONES];
  bit [15:0] shadow_scale[CHANNELS][TONES];
  bit [7:0]  shadow_step[CHANNELS][TONES];
  bit [3:0]  active_enable;
  bit [8:0]  active_delay[CHANNELS];
  bit [3:0]  active_lms[CHANNELS];
  bit [31:0] active_frequency[CHANNELS][TONES];
  bit [15:0] active_scale[CHANNELS][TONES];
  bit [7:0]  active_step[CHANNELS][TONES];
  bit        tables_ready[CHANNELS];            // filled since the last core reset
  bit [3:0]  committed_enable;                 // shadows as they stood at the last commit write
  bit [8:0]  committed_delay[CHANNELS];
  bit [3:0]  committed_lms[CHANNELS];
  bit [31:0] committed_frequency[CHANNELS][TONES];
  bit [15:0] committed_scale[CHANNELS][TONES];
  bit [7:0]  committed_step[CHANNELS][TONES];
  bit        commit_in_flight;
  word_t     early_words[CHANNELS][$];          // taken while the channel was stopped
  word_t     sent_log[CHANNELS][$];             // recent words of each channel, to name a stale word
  int        commits;

  // sequencer side
  bit [35:0] seq_queue[$];
  bit        seq_driver_on;
  int        last_phase[CHANNELS][TONES];
  int        words_accepted;

  // streams of words, one per tone per frame
  bit        streaming;
  int        stream_depth;
  int        stream_pattern[CHANNELS][TONES];   // 0 none, 1 random, 2 ramp, 3 pulse, 4 constant
  int        stream_index[CHANNELS][TONES];
  int        stream_phase[CHANNELS][TONES];
  int        stream_amplitude[CHANNELS][TONES];
  int        stream_low;
  int        stream_high;

  // throughput figures
  bit        measuring;
  longint    last_word_cycle[CHANNELS][TONES];
  longint    last_new_cycle[CHANNELS][TONES];
  longint    word_gap_max;
  longint    new_word_gap_max;
  int        new_words;
  longint    update_gap_max;
  bit [31:0] last_word_value[CHANNELS][TONES];
  longint    hcyc;
  longint    last_accept_cycle;

  // AHB monitor
  bit        monitor_data_phase;
  bit        monitor_read;
  bit        monitor_error_first;
  bit        bus_hsel;                         // the bus at the previous hclk edge
  bit [1:0]  bus_htrans;
  bit        bus_hwrite;
  logic      bus_hreadyout;
  logic      bus_hresp;
  bit        ahb_busy;

  typedef struct {
    bit [31:0] data;
    bit        error;
    bit        aborted;
    longint    start;
    longint    finish;
    int        waits;
    int        address_waits;
  } ahb_result_t;

  // One process drives the bus; tasks hand it their transfer, which keeps the bench small once compiled.
  bit          ahb_request;
  bit          ahb_done;
  bit          request_write;
  bit [17:0]   request_address;
  bit [31:0]   request_data;
  bit [2:0]    request_size;
  bit [1:0]    request_trans;
  ahb_result_t ahb_answer;

  // outputs after a reset
  int        fifo_words;                        // taken at the port since the FIFO last left reset
  bit        fifo_unknown;                      // FIFO state unspecified until its next reset
  bit        commit_since_reset;                // a COMMIT address phase since the last core reset
  bit        tone_heard[CHANNELS][TONES];       // a word for the tone taken since that commit

  // capture mode
  bit          clocks_held;                     // core_clk, seq_clk and hclk stand still
  bit          capture_mode;
  bit          scan_request;
  bit          scan_done;
  ahb_result_t scan_answer;
  bit          scan_data_phase;                 // bus monitor on scan_clk
  bit          scan_read;
  bit          scan_error_first;
  bit          scan_bus_hsel;
  bit [1:0]    scan_bus_htrans;
  bit          scan_bus_hwrite;
  logic        scan_bus_hreadyout;
  logic        scan_bus_hresp;

  bit        give_up;
  longint    arm_low[CHANNELS];
  longint    arm_high[CHANNELS];

  longint    capture_lasts[$];                  // window ends of the last capture checked

  // words of one channel as they leave, for directed checks
  bit        watch_on;
  int        watch_channel;
  int        watch_words;
  int        watch_new;
  longint    watch_gap_max;
  longint    watch_last[TONES];
  longint    log_cycle[$];
  int        log_tone[$];
  bit [31:0] log_word[$];

  // settings kept across an hresetn
  bit [3:0]  saved_enable;
  bit [8:0]  saved_delay[CHANNELS];
  bit [3:0]  saved_lms[CHANNELS];
  bit [31:0] saved_frequency[CHANNELS][TONES];
  bit [15:0] saved_scale[CHANNELS][TONES];
  bit [7:0]  saved_step[CHANNELS][TONES];

  // PROCEDURES

  // Tasks sit in a class so that the simulator compiles each once, not at every call
  class bench;

    // REPORTING

    function void fail(string text);
      errors++;
      $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cyc, text);
      if (errors >= 25) give_up = 1;
    endfunction

    function string choose(bit condition, string yes, string no);
      return condition ? yes : no;
    endfunction

    function void note(string text);
      notes++;
      $display("NOTE %0.1f ns cycle %0d: %s", $realtime, cyc, text);
    endfunction

    task finish_bench();
      for (int c = 0; c < CHANNELS; c++) begin
        int checked = 0;
        int reads = 0;
        int unknown = 0;
        foreach (models[c][i]) begin
          checked = models[c][i].words_checked;
          reads = models[c][i].reads_checked;
          unknown = models[c][i].unknown_bins;
        end
        $display("channel %0d: %0d dds words seen, %0d checked against the model, %0d host reads checked, %0d entries left unknown",
                 c, dds_count[c], checked, reads, unknown);
      end
      $display("%0d words accepted at the sequencer port, %0d notes, %0d errors", words_accepted, notes, errors);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    endtask

    // UTILITIES

    function int frame_count(longint m);
      return int'((m - frame_origin) & (FRAME - 1));
    endfunction

    task cycles(int n);
      repeat (n) @(negedge core_clk);
    endtask

    task hcycles(int n);
      repeat (n) @(negedge hclk);
    endtask

    task wait_cycle(longint m);
      while (cyc < m) @(negedge core_clk);
    endtask

    // next cycle at or after m with frame count count
    function longint next_count(longint m, int count);
      longint k = m + ((count - frame_count(m)) & (FRAME - 1));
      return k;
    endfunction

    function bit [17:0] table_address(int c, int t, int b);
      return 18'h10000 + 18'(c) * 18'h4000 + 18'(t) * 18'h400 + 18'(b) * 4;
    endfunction

    function bit [17:0] capture_address(int c, int i);
      return 18'h20000 + 18'(c) * 18'h400 + 18'(i) * 4;
    endfunction

    function bit [17:0] delay_address(int c);
      return 18'h00100 + 18'(c) * 18'h100;
    endfunction

    function bit [17:0] lms_address(int c);
      return 18'h00104 + 18'(c) * 18'h100;
    endfunction

    function bit [17:0] frequency_address(int c, int t);
      return 18'h00110 + 18'(c) * 18'h100 + 18'(t) * 18'h10;
    endfunction

    function bit [17:0] scale_address(int c, int t);
      return 18'h00114 + 18'(c) * 18'h100 + 18'(t) * 18'h10;
    endfunction

    function bit [17:0] step_address(int c, int t);
      return 18'h00118 + 18'(c) * 18'h100 + 18'(t) * 18'h10;
    endfunction

    function int fresh_phase(int c, int t);
      int p;
      do p = int'($urandom_range(65535, 0)); while (p == last_phase[c][t]);
      last_phase[c][t] = p;
      return p;
    endfunction

    // AHB-LITE MASTER

    task ahb_access(input bit write, input bit [17:0] address, input bit [31:0] data,
                              input bit [2:0] size, input bit [1:0] trans, output ahb_result_t result);
      while (ahb_busy) @(negedge hclk);
      ahb_busy = 1;
      request_write = write;
      request_address = address;
      request_data = data;
      request_size = size;
      request_trans = trans;
      ahb_request = 1;
      wait (ahb_done);
      ahb_done = 0;
      result = ahb_answer;
      ahb_busy = 0;
    endtask

    task ahb_write(bit [17:0] address, bit [31:0] data, output ahb_result_t result);
      ahb_access(1, address, data, 3'd2, 2'b10, result);
    endtask

    task ahb_read(bit [17:0] address, output ahb_result_t result);
      ahb_access(0, address, 32'h0, 3'd2, 2'b10, result);
    endtask

    task write_ok(bit [17:0] address, bit [31:0] data);
      ahb_result_t result;
      ahb_write(address, data, result);
      if (result.error || result.aborted) fail($sformatf("AHB write of %08h to %05h ended ERROR", data, address));
    endtask

    task read_ok(bit [17:0] address, output bit [31:0] data);
      ahb_result_t result;
      ahb_read(address, result);
      if (result.error || result.aborted) fail($sformatf("AHB read of %05h ended ERROR", address));
      data = result.data;
    endtask

    task read_expect(bit [17:0] address, bit [31:0] expected, string what);
      bit [31:0] data;
      read_ok(address, data);
      if (data !== expected) fail($sformatf("%s at %05h reads %08h, expected %08h", what, address, data, expected));
    endtask

    // AHB-LITE MASTER ON SCAN_CLK

    task scan_access(bit write, bit [17:0] address, bit [31:0] data, output ahb_result_t result);
      while (ahb_busy) #1;
      ahb_busy = 1;
      request_write = write;
      request_address = address;
      request_data = data;
      request_size = 3'd2;
      request_trans = 2'b10;
      scan_request = 1;
      wait (scan_done);
      scan_done = 0;
      result = scan_answer;
      ahb_busy = 0;
    endtask

    task scan_write_ok(bit [17:0] address, bit [31:0] data, string what);
      ahb_result_t result;
      scan_access(1, address, data, result);
      if (result.error || result.aborted) fail($sformatf("capture mode: %s write of %08h to %05h ended ERROR", what, data, address));
    endtask

    task scan_read_expect(bit [17:0] address, bit [31:0] expected, string what);
      ahb_result_t result;
      scan_access(0, address, 32'h0, result);
      if (result.error || result.aborted) fail($sformatf("capture mode: %s read at %05h ended ERROR", what, address));
      else if (result.data !== expected)
        fail($sformatf("capture mode: %s at %05h reads %08h, expected %08h", what, address, result.data, expected));
    endtask

    // SEQUENCER PORT

    function bit [35:0] envelope(int c, int t, int a, int p);
      return {2'(c), 3'(t), 15'(a), 16'(p)};
    endfunction

    function void push_word(int c, int t, int a, int p);
      seq_queue.push_back(envelope(c, t, a, p));
    endfunction

    function void word_taken(bit [35:0] word, longint when);
      int c = int'(word[35:34]);
      int t = int'(word[33:31]);
      words_accepted++;
      last_accept_cycle = when;
      if (t < TONES) begin
        word_t logged;
        logged.tone = t;
        logged.amplitude = int'(word[30:16]);
        logged.phase = int'(word[15:0]);
        logged.accepted = when;
        logged.maybe_lost = 0;
        sent_log[c].push_back(logged);
        if (sent_log[c].size() > 256) void'(sent_log[c].pop_front());
      end
      if (t < TONES && !chan_active[c]) begin
        word_t entry;
        entry.tone = t;
        entry.amplitude = int'(word[30:16]);
        entry.phase = int'(word[15:0]);
        entry.accepted = when;
        entry.maybe_lost = 1;
        early_words[c].push_back(entry);
        return;
      end
      if (t >= TONES || !chan_active[c]) return;
      foreach (models[c][i]) models[c][i].word_sent(t, int'(word[30:16]), int'(word[15:0]), when);
    endfunction

    function int stream_word_amplitude(int c, int t);
      int k = stream_index[c][t];
      case (stream_pattern[c][t])
        2: return 4096 + 1024 * (k % 28);
        3: return (k % 8) < 6 ? stream_amplitude[c][t] : 0;
        4: return stream_amplitude[c][t];
        5: return (((k + 64 * t + 16 * c) % 256) << 7) | int'($urandom_range(127, 0));
        6: return (pattern_bin(c, t, k) << 7) | int'($urandom_range(127, 0));
        default: return int'($urandom_range(stream_high, stream_low));
      endcase
    endfunction

    function void push_stream_frame();
      for (int t = 0; t < TONES; t++)
        for (int c = 0; c < CHANNELS; c++) begin
          int a;
          int p;
          if (stream_pattern[c][t] == 0 || !chan_active[c] || !tables_ready[c]) continue;
          a = stream_word_amplitude(c, t);
          p = (stream_pattern[c][t] == 1 || stream_pattern[c][t] >= 5) ? fresh_phase(c, t) : stream_phase[c][t];
          stream_index[c][t]++;
          push_word(c, t, a, p);
        end
    endfunction

    // DDS WORDS AND THE MODEL

    function void prune(int c);
      int living = 0;
      foreach (models[c][i]) if (models[c][i].alive) living++;
      if (living == 0 && models[c].size() > 0 && !chan_failed[c]) begin
        chan_failed[c] = 1;
        foreach (models[c][i])
          $display("ERROR cycle %0d: channel %0d: %s", cyc, c, models[c][i].failure);
        errors++;
        return;
      end
      if (living > 0)
        for (int i = models[c].size() - 1; i >= 0; i--)
          if (!models[c][i].alive) models[c].delete(i);
    endfunction

    function void name_stale_word(channel_model model, int c, int t, bit [31:0] word, longint m);
      for (int k = sent_log[c].size() - 1; k >= 0; k--) begin
        bit unknown;
        bit undefined_seen;
        if (sent_log[c][k].tone == t &&
            model.fits(t, sent_log[c][k].amplitude, sent_log[c][k].phase, word, m - model.latency + 1, unknown, undefined_seen) &&
            !unknown) begin
          $display("NOTE cycle %0d: channel %0d tone %0d word %08h is the word a=%04h p=%04h taken in cycle %0d", m, c, t, word,
                   sent_log[c][k].amplitude, sent_log[c][k].phase, sent_log[c][k].accepted);
          return;
        end
      end
    endfunction

    function void handle_dds(int c, int t, bit [31:0] word, longint m);
      int latency;
      int taken = 0;
      dds_count[c]++;
      if (!core_up) begin
        $display("ERROR cycle %0d: dds word on channel %0d during core reset", m, c);
        errors++;
        return;
      end
      if (t >= TONES) begin
        $display("ERROR cycle %0d: dds tone %0d on channel %0d", m, t, c);
        errors++;
        return;
      end
      latency = int'((m - frame_origin - SLOT * t) & (FRAME - 1));
      if (latency_seen < 0) begin
        latency_seen = latency;
        foreach (models[c][i]) models[c][i].latency = latency;
      end else if (latency != latency_seen) begin
        $display("ERROR cycle %0d: channel %0d tone %0d word at frame count %0d, latency %0d where it was %0d",
                 m, c, t, frame_count(m), latency, latency_seen);
        errors++;
      end
      if (!chan_active[c]) begin
        $display("ERROR cycle %0d: dds word %08h on channel %0d, which is not running", m, word, c);
        errors++;
        return;
      end
      aom[c].observe(t, word, m);
      if (!chan_failed[c]) begin
        bit first = 1;
        foreach (models[c][i]) begin
          models[c][i].latency = latency_seen;
          models[c][i].dds_word(t, word, m);
          if (!models[c][i].alive && i == 0) name_stale_word(models[c][i], c, t, word, m);
          if (first && models[c][i].alive) begin
            taken = models[c][i].last_taken;
            first = 0;
          end
        end
        prune(c);
      end
      if (measuring) begin
        if (last_word_cycle[c][t] >= 0 && m - last_word_cycle[c][t] > word_gap_max) word_gap_max = m - last_word_cycle[c][t];
        if (taken) begin
          new_words++;
          if (last_new_cycle[c][t] >= 0 && m - last_new_cycle[c][t] > new_word_gap_max) new_word_gap_max = m - last_new_cycle[c][t];
        end
      end
      if (watch_on && c == watch_channel) begin
        watch_words++;
        if (taken) begin
          watch_new++;
          if (watch_last[t] >= 0 && m - watch_last[t] > watch_gap_max) watch_gap_max = m - watch_last[t];
          watch_last[t] = m;
        end
        log_cycle.push_back(m);
        log_tone.push_back(t);
        log_word.push_back(word);
      end
      if (taken) last_new_cycle[c][t] = m;
      last_word_cycle[c][t] = m;
      last_word_value[c][t] = word;
    endfunction

    function void watch(int c);
      watch_on = 1;
      watch_channel = c;
      watch_words = 0;
      watch_new = 0;
      watch_gap_max = 0;
      for (int t = 0; t < TONES; t++) watch_last[t] = -1;
      log_cycle.delete();
      log_tone.delete();
      log_word.delete();
    endfunction

    // RESETS

    function void core_down();
      core_up = 0;
      commit_in_flight = 0;
      core_reset_cycle = cyc;
      commit_since_reset = 0;
      tone_heard = '{default: '{default: 0}};
      for (int c = 0; c < CHANNELS; c++) begin
        foreach (models[c][i]) models[c][i].forget_tables();
        chan_active[c] = 0;
        tables_ready[c] = 0;
        early_words[c].delete();
        aom[c].clear();
        active_delay[c] = 0;
        active_lms[c] = 0;
        for (int t = 0; t < TONES; t++) begin
          active_frequency[c][t] = 0;
          active_scale[c][t] = 0;
          active_step[c][t] = 0;
          last_word_cycle[c][t] = -1;
          last_new_cycle[c][t] = -1;
        end
      end
      active_enable = 0;
    endfunction

    function void seq_down();
      for (int c = 0; c < CHANNELS; c++)
        foreach (models[c][i]) models[c][i].words_may_be_lost();
    endfunction

    function void host_down();
      shadow_enable = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        shadow_delay[c] = 0;
        shadow_lms[c] = 0;
        for (int t = 0; t < TONES; t++) begin
          shadow_frequency[c][t] = 0;
          shadow_scale[c][t] = 0;
          shadow_step[c][t] = 0;
        end
      end
    endfunction

    // RESET TIMING

    // The simulator misreads $realtime scaled inside a cast, so it goes through a variable
    function longint now_ps();
      real now = $realtime;
      return longint'(now * 1000.0);
    endfunction

    function longint edge_distance(longint t, longint first, longint spacing);
      longint phase = (t - first) % spacing;
      if (phase < 0) phase += spacing;
      return phase < spacing - phase ? phase : spacing - phase;
    endfunction

    // Both core edges count, since dds outputs are sampled at the falling one
    function bit clear_of_edges(longint t);
      return edge_distance(t, 0, core_half_ps) >= RESET_CLEAR_PS &&
             edge_distance(t, SEQ_START_PS + SEQ_HALF_PS, 2 * SEQ_HALF_PS) >= RESET_CLEAR_PS &&
             edge_distance(t, HCLK_START_PS + HCLK_HALF_PS, 2 * HCLK_HALF_PS) >= RESET_CLEAR_PS;
    endfunction

    task wait_clear_of_edges();
      while (!clear_of_edges(now_ps())) #0.05;
    endtask

    // A port surely low at some time from t - span to t: it fell at least RESET_SETTLE_PS before t, and it was
    // released after t - span or not yet
    function bit low_within(longint fall, longint rise, longint t, longint span);
      return fall <= t - RESET_SETTLE_PS && (rise < fall || rise > t - span);
    endfunction

    function bit host_in_reset(longint t);
      return low_within(host_fall_ps, host_rise_ps, t, 0);
    endfunction

    // The write side leaves reset at the second seq_clk edge after its port rises, so ready stays low up to that edge
    function bit fifo_in_reset(longint t);
      return low_within(core_fall_ps, core_rise_ps, t, 4 * SEQ_HALF_PS) ||
             low_within(seq_fall_ps, seq_rise_ps, t, 4 * SEQ_HALF_PS);
    endfunction

    // The write side sees the read side leave reset through a two-flop synchronizer, as it sees the read pointer, so
    // seq_ready may rise up to two seq_clk edges after the write side is out of reset
    function bit fifo_leaving_reset(longint t);
      return low_within(core_fall_ps, core_rise_ps, t, 8 * SEQ_HALF_PS) ||
             low_within(seq_fall_ps, seq_rise_ps, t, 8 * SEQ_HALF_PS);
    endfunction

    function bit core_reset_unsettled(longint t);
      return core_fall_ps > t - RESET_SETTLE_PS && core_fall_ps <= t;
    endfunction

    // Reset pulse from the first point clear of every clock edge. hresetn is released as AHB-Lite requires of the
    // system, within 4 ns after a rising edge of hclk.
    task reset_pulse(bit core, bit seq, bit host, real length);
      wait_clear_of_edges();
      if (core) begin
        core_rst_n_level = 0;
        core_fall_ps = now_ps();
        core_down();
      end
      if (seq) begin
        seq_rst_n_level = 0;
        seq_fall_ps = now_ps();
        seq_down();
      end
      if (host) begin
        hresetn_level = 0;
        host_fall_ps = now_ps();
        host_down();
      end
      #(length);
      wait_clear_of_edges();
      if (core) begin
        core_rst_n_level = 1;
        core_rise_ps = now_ps();
        frame_origin = cyc + 2;
        core_up = 1;
        for (int c = 0; c < CHANNELS; c++) aom[c].origin = frame_origin;
      end
      if (seq) begin
        seq_rst_n_level = 1;
        seq_rise_ps = now_ps();
      end
      if (host) begin
        longint rise;
        longint offsets[$];
        @(posedge hclk);
        rise = now_ps();
        for (longint offset = 200; offset <= 3800; offset += 50)
          if (clear_of_edges(rise + offset)) offsets.push_back(offset);
        #(real'(offsets[$urandom_range(offsets.size() - 1, 0)]) / 1000.0);
        hresetn_level = 1;
        host_rise_ps = now_ps();
      end
    endtask

    // A random point in the next hclk period, for an asynchronous hresetn assertion
    task hclk_random_point();
      @(posedge hclk);
      #(0.1 + 19.8 * real'($urandom_range(1000, 0)) / 1000.0);
    endtask

    task idle_pins();
      test_mode_level = 0;
      scan_en_level = 0;
      scan_in = 0;
      seq_valid = 0;
      seq_word = 0;
      hsel = 0;
      htrans = 0;
      hwrite = 0;
      hsize = 3'd2;
      haddr = 0;
      hwdata = 0;
      random_hready = 1;
      adc_sample = 0;
    endtask

    task power_up(bit with_scan);
      random_pins = 1;
      seq_driver_on = 0;
      repeat (12) begin
        @(negedge core_clk);
        core_rst_n_level = 1'($urandom);
        seq_rst_n_level = 1'($urandom);
        hresetn_level = 1'($urandom);
        test_mode_level = 1'($urandom);
        scan_en_level = 1'($urandom);
        scan_in = 8'($urandom);
        seq_valid = 1'($urandom);
        seq_word = {4'($urandom), $urandom};
        hsel = 1'($urandom);
        htrans = 2'($urandom);
        hwrite = 1'($urandom);
        hsize = 3'($urandom);
        haddr = 18'($urandom);
        hwdata = $urandom;
        random_hready = 1'($urandom);
      end
      if (with_scan) begin
        test_mode_level = 1;
        scan_en_level = 1;
        core_rst_n_level = 1;
        seq_rst_n_level = 1;
        hresetn_level = 1;
        scan_running = 1;
        repeat (40) begin
          @(negedge scan_clk);
          scan_in = 8'($urandom);
        end
        scan_running = 0;
        #30;
      end
      @(negedge core_clk);
      #0.7;
      idle_pins();
      random_pins = 0;
      fork
        reset_pulse(1, 1, 1, RESET_NS);
        begin
          #(2.0 * core_period);
          judged = 1;
        end
      join
      seq_driver_on = 1;
      hcycles(4);
    endtask

    // CONFIGURATION

    task write_shadows(bit [3:0] mask);
      for (int c = 0; c < CHANNELS; c++)
        if (mask[c]) begin
          write_ok(delay_address(c), 32'(shadow_delay[c]));
          write_ok(lms_address(c), 32'(shadow_lms[c]));
          for (int t = 0; t < TONES; t++) begin
            write_ok(frequency_address(c, t), shadow_frequency[c][t]);
            write_ok(scale_address(c, t), 32'(shadow_scale[c][t]));
            write_ok(step_address(c, t), 32'(shadow_step[c][t]));
          end
        end
      write_ok(A_ENABLE, 32'(shadow_enable));
    endtask

    function void committed_settings(int c, output settings_t next[TONES]);
      for (int t = 0; t < TONES; t++) begin
        next[t].scale = int'(committed_scale[c][t]);
        next[t].gain_step = int'(committed_step[c][t][3:0]);
        next[t].phase_step = int'(committed_step[c][t][7:4]);
        next[t].lms_enable = committed_lms[c][t];
      end
    endfunction

    function void configure_model(channel_model model, int c);
      model.loop_delay = int'(active_delay[c]);
      for (int t = 0; t < TONES; t++) begin
        model.frequency[t] = active_frequency[c][t];
        model.settings[t].scale = int'(active_scale[c][t]);
        model.settings[t].gain_step = int'(active_step[c][t][3:0]);
        model.settings[t].phase_step = int'(active_step[c][t][7:4]);
        model.settings[t].lms_enable = active_lms[c][t];
      end
    endfunction

    function void take_snapshot();
      committed_enable = shadow_enable;
      committed_delay = shadow_delay;
      committed_lms = shadow_lms;
      committed_frequency = shadow_frequency;
      committed_scale = shadow_scale;
      committed_step = shadow_step;
      commit_in_flight = 1;
    endfunction

    // Tells the models of each change the commit makes to the per-update settings of a running channel
    function bit announce_settings(longint low);
      bit any = 0;
      for (int c = 0; c < CHANNELS; c++)
        if (chan_active[c] && active_enable[c] && committed_enable[c] && models[c].size() > 0) begin
          settings_t next[TONES];
          bit differs = 0;
          committed_settings(c, next);
          for (int t = 0; t < TONES; t++)
            differs |= next[t].scale != models[c][0].settings[t].scale || next[t].gain_step != models[c][0].settings[t].gain_step ||
                       next[t].phase_step != models[c][0].settings[t].phase_step ||
                       next[t].lms_enable != models[c][0].settings[t].lms_enable;
          if (differs) begin
            foreach (models[c][i]) models[c][i].settings_announce(next, low);
            any = 1;
          end
        end
      return any;
    endfunction

    // An update reads its settings up to 24 cycles after its window ends. The commit write waits that long after
    // the models learn of a change, so that no window that may read the new settings has ended before they know.
    task prepare_commit();
      take_snapshot();
      if (announce_settings(cyc + LMS_LANDING + NEW_AFTER)) cycles(LMS_LANDING + NEW_AFTER);
    endtask

    function void withdraw_settings();
      for (int c = 0; c < CHANNELS; c++) foreach (models[c][i]) models[c][i].settings_withdrawn();
    endfunction

    // FREQUENCY and LOOP_DELAY of a running channel stay as taken at its start
    function void apply_commit(longint low, longint high);
      bit [3:0] stopping = active_enable & ~committed_enable;
      for (int c = 0; c < CHANNELS; c++) begin
        if (stopping[c]) begin
          foreach (models[c][i]) models[c][i].stop_end(high);
          chan_active[c] = 0;
          aom[c].clear();
        end else if (chan_active[c]) begin
          foreach (models[c][i]) models[c][i].settings_applied(low, high);
        end
      end
      commit_in_flight = 0;
      active_enable = committed_enable;
      for (int c = 0; c < CHANNELS; c++) begin
        active_delay[c] = committed_delay[c];
        active_lms[c] = committed_lms[c];
        for (int t = 0; t < TONES; t++) begin
          active_frequency[c][t] = committed_frequency[c][t];
          active_scale[c][t] = committed_scale[c][t];
          active_step[c][t] = committed_step[c][t];
        end
      end
    endfunction

    task commit(output bit accepted, output longint low, output longint high);
      bit [3:0] stopping = active_enable & ~shadow_enable;
      longint prior;
      ahb_result_t result;
      ahb_result_t status;
      prepare_commit();
      prior = cyc;
      for (int c = 0; c < CHANNELS; c++)
        if (stopping[c] && chan_active[c]) foreach (models[c][i]) models[c][i].stop_begin(prior);
      ahb_write(A_COMMIT, $urandom, result);
      accepted = !result.error && !result.aborted;
      low = result.start;
      high = result.finish;
      // COMMIT_STATUS may answer while the commit is pending, so it is polled until clear
      status.data = 1;
      status.aborted = 0;
      for (int poll = 0; poll < 40 && accepted && status.data != 0 && !status.aborted; poll++) begin
        ahb_read(A_COMMIT_STATUS, status);
        high = status.finish;
        if (status.error) fail("COMMIT_STATUS read ended ERROR");
        else if (status.data[31:1] != 0) fail($sformatf("COMMIT_STATUS reads %08h", status.data));
      end
      if (status.aborted) accepted = 0;
      else if (accepted && status.data != 0) fail("the commit stayed pending");
      if (accepted && core_reset_cycle < prior) begin
        commits++;
        apply_commit(low, high);
      end else begin
        commit_in_flight = 0;
        withdraw_settings();
        for (int c = 0; c < CHANNELS; c++)
          if (stopping[c]) foreach (models[c][i]) models[c][i].stop_low = -1;
      end
    endtask

    task commit_ok();
      bit accepted;
      longint low, high;
      commit(accepted, low, high);
      if (!accepted) fail("COMMIT ended ERROR");
    endtask

    // The NCO phase counts from the core reset, so one model serves whatever the start frame was.
    function void start_models(int c);
      channel_model base = null;
      channel_model copy;
      foreach (models[c][i]) if (base == null && models[c][i].alive) base = models[c][i];
      if (base == null) base = new(c);
      models[c].delete();
      copy = base.clone();
      copy.alive = 1;
      copy.failure = "";
      configure_model(copy, c);
      copy.start(frame_origin);
      if (latency_seen >= 0) copy.latency = latency_seen;
      models[c].push_back(copy);
      // a word waiting behind the FIFO head may reach a channel that started after it was taken
      while (early_words[c].size() > 0 && early_words[c][0].accepted < cyc - 40 * FRAME) void'(early_words[c].pop_front());
      foreach (early_words[c][k])
        foreach (models[c][i])
          models[c][i].word_sent(early_words[c][k].tone, early_words[c][k].amplitude, early_words[c][k].phase,
                                 early_words[c][k].accepted, 1);
      early_words[c].delete();
      chan_active[c] = 1;
      chan_failed[c] = 0;
      aom[c].clear();
      for (int t = 0; t < TONES; t++) begin
        aom[c].frequency[t] = active_frequency[c][t];
        last_word_cycle[c][t] = -1;
        last_new_cycle[c][t] = -1;
      end
    endfunction

    // Poll STATUS until every channel of mask runs. Running rises a whole preload frame after the channel reset
    // is released, and that is at least two cycles after the apply, which follows the commit write.
    task wait_running(bit [3:0] mask, longint low);
      // No break or continue here: the simulator drops assignments in loops that hold both a jump and a wait
      bit [3:0] started = 0;
      for (int poll = 0; poll < 80 && started != mask; poll++) begin
        ahb_result_t result;
        ahb_read(A_STATUS, result);
        if (result.error || result.aborted) fail("STATUS read ended ERROR");
        else
          for (int c = 0; c < CHANNELS; c++)
            if (mask[c] && !started[c] && result.data[c]) begin
              if (result.finish < low + 2 + FRAME)
                fail($sformatf("channel %0d runs in cycle %0d, %0d cycles after the commit write, before a preload frame could end",
                               c, result.finish, result.finish - low));
              start_models(c);
              started[c] = 1;
            end
      end
      if (started != mask) fail($sformatf("channels %04b did not start", mask & ~started));
    endtask

    task start_channels(bit [3:0] mask);
      bit accepted;
      longint low, high;
      shadow_enable |= mask;
      write_ok(A_ENABLE, 32'(shadow_enable));
      commit(accepted, low, high);
      if (!accepted) fail("COMMIT ended ERROR");
      else wait_running(mask, low);
    endtask

    task stop_channels(bit [3:0] mask);
      bit accepted;
      longint low, high;
      shadow_enable &= ~mask;
      write_ok(A_ENABLE, 32'(shadow_enable));
      commit(accepted, low, high);
      if (!accepted) fail("COMMIT ended ERROR");
    endtask

    task read_status(output bit [31:0] status);
      read_ok(A_STATUS, status);
    endtask

    // FILL AND TABLES

    task fill_window(bit [3:0] mask, output bit accepted, output longint low, output longint high);
      longint prior = cyc;
      ahb_result_t result;
      for (int c = 0; c < CHANNELS; c++)
        if (mask[c]) foreach (models[c][i]) models[c][i].fill_begin(prior);
      ahb_write(A_FILL, 32'(mask), result);
      accepted = !result.error && !result.aborted;
      low = result.start;
      high = result.finish;
      for (int c = 0; c < CHANNELS; c++)
        if (mask[c])
          foreach (models[c][i])
            if (accepted) models[c][i].fill_accepted(result.start, result.finish);
            else models[c][i].fill_refused();
    endtask

    task fill(bit [3:0] mask, output bit accepted);
      longint low, high;
      fill_window(mask, accepted, low, high);
    endtask

    task wait_fill(bit [3:0] mask);
      bit [31:0] status = 32'hFFFF_FFFF;
      for (int poll = 0; poll < 200 && (status[7:4] & mask) != 0; poll++) read_status(status);
      if ((status[7:4] & mask) != 0) fail("the fill did not end");
      else for (int c = 0; c < CHANNELS; c++) if (mask[c]) tables_ready[c] = 1;
    endtask

    // Every table is undefined after a core reset until a fill
    task refill(bit [3:0] mask);
      bit accepted;
      fill(mask, accepted);
      if (!accepted) fail("FILL ended ERROR");
      wait_fill(mask);
    endtask

    task bring_up(bit [3:0] mask);
      write_shadows(mask);
      start_channels(mask);
      refill(mask);
    endtask

    task table_write(int c, int t, int b, bit [31:0] entry, output ahb_result_t result);
      // the entry may change before the answer returns
      if (!chan_failed[c] && t < TONES)
        foreach (models[c][i]) models[c][i].host_write(t, b, entry, cyc, cyc + 64'd1000000, 1);
      ahb_write(table_address(c, t, b), entry, result);
      if (chan_failed[c] || t >= TONES) ;
      else if (result.aborted)
        foreach (models[c][i]) models[c][i].host_write(t, b, entry, result.start, result.finish + 4 * FRAME, 1);
      else if (!result.error)
        foreach (models[c][i]) models[c][i].host_write(t, b, entry, result.start, result.finish);
    endtask

    function void check_read(int c, int t, int b, ahb_result_t result);
      foreach (models[c][i]) begin
        string text;
        if (!models[c][i].host_read(t, b, result.data, result.start, result.finish, text)) models[c][i].fail(text);
      end
      prune(c);
    endfunction

    task table_read(int c, int t, int b, output ahb_result_t result);
      ahb_read(table_address(c, t, b), result);
      if (!(chan_failed[c] || t >= TONES || result.error || result.aborted)) check_read(c, t, b, result);
    endtask

    task table_write_ok(int c, int t, int b, bit [31:0] entry);
      ahb_result_t result;
      table_write(c, t, b, entry, result);
      if (result.error || result.aborted) fail($sformatf("table write of channel %0d tone %0d bin %0d ended ERROR", c, t, b));
    endtask

    task table_read_ok(int c, int t, int b, output bit [31:0] entry);
      ahb_result_t result;
      table_read(c, t, b, result);
      if (result.error || result.aborted) fail($sformatf("table read of channel %0d tone %0d bin %0d ended ERROR", c, t, b));
      entry = result.data;
    endtask

    // CAPTURE

    task arm(bit [3:0] mask);
      ahb_result_t result;
      ahb_write(A_ARM, 32'(mask), result);
      if (result.error || result.aborted) fail("CAPTURE_ARM ended ERROR");
      for (int c = 0; c < CHANNELS; c++)
        if (mask[c]) begin
          arm_low[c] = result.start;
          arm_high[c] = result.finish;
        end
    endtask

    task wait_capture(bit [3:0] mask, int max_polls);
      bit [31:0] status = 0;
      bit done = 0;
      for (int poll = 0; poll < max_polls && !done; poll++) begin
        read_status(status);
        done = (status[15:12] & mask) == mask;
        if (!done) hcycles(20);
      end
      if (!done) fail($sformatf("captures %04b did not finish", mask));
      else if ((status[11:8] & mask) != 0) fail($sformatf("STATUS %08h: capture both active and done", status));
    endtask

    task read_capture(int c, ref bit [31:0] words[$]);
      words.delete();
      for (int i = 0; i < 256; i++) begin
        bit [31:0] data;
        read_ok(capture_address(c, i), data);
        words.push_back(data);
      end
    endtask

    // An armed capture starts at the first frame boundary after the arm reaches the core, with the next residual of
    // any tone. A residual leaves at most LMS_LANDING cycles after its window ends, so the one before the first
    // stored must have ended before the latest possible boundary.
    function void check_capture(int c, ref bit [31:0] words[$], input int length);
      longint boundary_low = next_count(arm_low[c] + 1, 0);
      longint boundary_high = next_count(arm_high[c] + 1, 0);
      if (chan_failed[c]) return;
      foreach (models[c][i]) begin
        channel_model model = models[c][i];
        string text = "no residual after the frame boundary that follows the arm";
        bit found = 0;
        longint previous = -1;
        int matched[$];
        for (int r = 0; r < model.residuals.size() && !found && previous < boundary_high; r++) begin
          if (model.residuals[r].last >= boundary_low - LMS_LANDING - 8 &&
              model.capture_matches(r, words, length, text, matched)) found = 1;
          if (!model.residuals[r].maybe) previous = model.residuals[r].last;
        end
        if (!found) model.fail({"capture: ", text});
        else if (i == 0 || !models[c][0].alive) begin
          longint last[TONES];
          capture_lasts.delete();
          for (int t = 0; t < TONES; t++) last[t] = -1;
          foreach (matched[k]) begin
            residual_t entry = model.residuals[matched[k]];
            capture_lasts.push_back(entry.last);
            if (last[entry.tone] >= 0 && entry.last - last[entry.tone] > update_gap_max)
              update_gap_max = entry.last - last[entry.tone];
            last[entry.tone] = entry.last;
          end
          $display("capture %0d: %0d words match the model's residuals from the window ending in cycle %0d (tone %0d)",
                   c, length, model.residuals[matched[0]].last, model.residuals[matched[0]].tone);
        end
      end
      prune(c);
    endfunction

    task capture_and_check(int c);
      bit [31:0] words[$];
      read_capture(c, words);
      check_capture(c, words, 256);
    endtask

    // SETTINGS

    function void set_channel(int c, int delay, bit [3:0] lms, int scale, int gain_step, int phase_step);
      shadow_delay[c] = 9'(delay);
      shadow_lms[c] = lms;
      for (int t = 0; t < TONES; t++) begin
        shadow_frequency[c][t] = $urandom;
        shadow_scale[c][t] = 16'(scale);
        shadow_step[c][t] = {4'(phase_step), 4'(gain_step)};
      end
    endfunction

    function void set_open_loop(int c, real amplitude, int noise);
      adc_mode[c] = 1;
      aom[c].closed_loop = 0;
      aom[c].noise = noise;
      for (int t = 0; t < TONES; t++) begin
        aom[c].open_amplitude[t] = amplitude;
        aom[c].open_phase[t] = 2.0 * PI * real'($urandom_range(1023, 0)) / 1024.0;
      end
    endfunction

    function void set_closed_loop(int c, int transit, real full_scale, real knee, int noise);
      adc_mode[c] = 1;
      aom[c].closed_loop = 1;
      aom[c].transit = transit;
      aom[c].full_scale = full_scale;
      aom[c].knee = knee;
      aom[c].noise = noise;
      for (int t = 0; t < TONES; t++) aom[c].phase_shift[t] = 2.0 * PI * real'($urandom_range(1023, 0)) / 1024.0;
    endfunction

    function void stream_all(int pattern, bit [3:0] channels);
      for (int c = 0; c < CHANNELS; c++)
        for (int t = 0; t < TONES; t++) begin
          stream_pattern[c][t] = channels[c] ? pattern : 0;
          stream_index[c][t] = 0;
          stream_phase[c][t] = int'($urandom_range(65535, 0));
          stream_amplitude[c][t] = int'($urandom_range(32767, 8192));
        end
    endfunction

    task drain_words();
      streaming = 0;
      for (int i = 0; i < 400 && seq_queue.size() > 0; i++) cycles(FRAME);
      cycles(20 * FRAME);
    endtask

    function void print_latency();
      if (latency_seen < 0) begin
        fail("no dds word was seen");
      end else begin
        $display("FIGURE latency_cycles %0d", latency_seen);
        if (latency_seen > 9) fail($sformatf("latency %0d cycles is over 9", latency_seen));
        if (latency_seen != STATED_LATENCY) note($sformatf("latency is %0d cycles, not the stated %0d", latency_seen, STATED_LATENCY));
      end
    endfunction

    // TEST: SUSTAINED WORKLOAD

    task test_workload();
      int delays[CHANNELS] = '{5, 60, 170, 300};
      power_up(0);
      for (int c = 0; c < CHANNELS; c++) begin
        set_channel(c, delays[c], 4'hF, 16'h1400, 1, 2);
        set_closed_loop(c, delays[c], 420.0, 45000.0, 3);
      end
      bring_up(4'hF);
      arm(4'hF);
      stream_all(1, 4'hF);
      stream_low = 4096;
      stream_high = 32767;
      stream_depth = 40;
      measuring = 1;
      streaming = 1;
      wait_capture(4'hF, 400);
      for (int c = 0; c < CHANNELS; c++) capture_and_check(c);
      measuring = 0;
      drain_words();
      if (new_words == 0) fail("no new word was released");
      $display("FIGURE word_interval_cycles %0d", new_word_gap_max);
      $display("FIGURE update_interval_cycles %0d", update_gap_max);
      $display("longest gap between two corrected words of a tone, counting repeats: %0d cycles", word_gap_max);
    endtask

    // TEST: LATENCY

    task test_latency();
      int delays[CHANNELS] = '{0, 9, 100, 511};
      power_up(0);
      for (int c = 0; c < CHANNELS; c++) begin
        set_channel(c, delays[c], 4'hF, 16'h2000, 2, 2);
        set_open_loop(c, 300.0, 4);
      end
      bring_up(4'hF);

      // one word at a time, taken well before its slot
      for (int trial = 0; trial < 16; trial++) begin
        int c = trial % CHANNELS;
        int t = (trial / CHANNELS + trial) % TONES;
        longint slot = next_count(cyc + 48, SLOT * t);
        int prior;
        longint taken_cycle;
        wait_cycle(slot - 30);
        prior = words_accepted;
        push_word(c, t, int'($urandom_range(32767, 1024)), fresh_phase(c, t));
        while (words_accepted == prior) @(negedge core_clk);
        taken_cycle = last_accept_cycle;
        wait_cycle(slot + 48);
        if (last_new_cycle[c][t] < slot) begin
          fail($sformatf("latency trial %0d: the word never came out", trial));
        end else begin
          longint absolute = last_new_cycle[c][t] - slot;
          if (absolute == latency_seen + FRAME)
            note($sformatf("latency trial %0d: a word taken %0d cycles before its slot waited a frame", trial, slot - taken_cycle));
          else if (absolute != latency_seen)
            fail($sformatf("latency trial %0d: out %0d cycles after its slot, others %0d", trial, absolute, latency_seen));
        end
      end

      // every tone busy, with host accesses and LMS in every frame
      stream_all(1, 4'hF);
      stream_low = 1;
      stream_high = 32767;
      stream_depth = 40;
      streaming = 1;
      for (int i = 0; i < 60; i++) begin
        ahb_result_t result;
        int c = int'($urandom_range(3, 0));
        int t = int'($urandom_range(3, 0));
        int b = int'($urandom_range(255, 0));
        if (i % 3 == 0) table_write(c, t, b, {16'($urandom_range(40000, 20000)), 16'($urandom)}, result);
        else table_read(c, t, b, result);
        if (result.error) fail("table access ended ERROR");
      end
      drain_words();

      // words at random times
      for (int i = 0; i < 60; i++) begin
        push_word(int'($urandom_range(3, 0)), int'($urandom_range(3, 0)), int'($urandom_range(32767, 0)),
                  int'($urandom_range(65535, 0)));
        cycles(int'($urandom_range(40, 1)));
      end
      drain_words();
      print_latency();
    endtask

    // TEST: GAIN LIMITS

    task test_gain();
      bit [15:0] gains[6] = '{16'h7FFF, 16'h8000, 16'hFFFF, 16'h0000, 16'h0001, 16'hC000};
      int amplitudes[5] = '{32'h7FFF, 32'h0001, 32'h4000, 32'h7F80, 32'h0080};
      bit [15:0] corrections[5] = '{16'h0000, 16'h7FFF, 16'h8000, 16'hFFFF, 16'h1234};
      int phases[4] = '{32'hFFFF, 32'h0001, 32'h8000, 32'h0000};
      bit [31:0] entry;
      int clamp_high_phase;
      int clamp_low_phase;

      if (predistort(32'h7FFF, 32'hFFFF_0000, 0) != 32'hFFFD_0000 || predistort(32'h7FFF, 32'h8000_0000, 0) != 32'h7FFF_0000 ||
          predistort(1, 32'h8000_0000, 0) != 32'h0001_0000 || predistort(1, 32'h7FFF_0000, 0) != 32'h0000_0000)
        fail("reference model: predistortion of the unity cases");

      power_up(0);
      for (int c = 0; c < CHANNELS; c++) begin
        set_channel(c, 0, 4'h0, 16'h8000, 0, 0);
        adc_mode[c] = 0;
      end
      shadow_lms[0] = 4'h1;
      shadow_scale[0][0] = 16'hFFFF;
      shadow_step[0][0] = 8'hF0;
      shadow_lms[1] = 4'h1;
      shadow_scale[1][0] = 16'h0000;
      shadow_step[1][0] = 8'hF0;
      shadow_frequency[1][0] = 32'h1800_0000;
      bring_up(4'hF);

      // directed predistortion on every tone but the two LMS ones
      for (int round = 0; round < 8; round++) begin
        int expected_a[CHANNELS][TONES];
        bit [31:0] expected[CHANNELS][TONES];
        for (int c = 0; c < CHANNELS; c++)
          for (int t = 0; t < TONES; t++) begin
            int k = round * 16 + c * 4 + t;
            bit [15:0] g = gains[k % 6];
            int a = amplitudes[(k / 6 + round) % 5];
            bit [15:0] q = corrections[(round + t) % 5];
            int p = phases[(round + c) % 4];
            if (c >= 2 || t != 0) begin
              table_write_ok(c, t, a >> 7, {g, q});
              push_word(c, t, a, p);
              expected[c][t] = {16'((longint'(a) * g) >> 15), 16'(p + int'(q))};
            end
          end
        cycles(4 * FRAME);
        for (int c = 0; c < CHANNELS; c++)
          for (int t = 0; t < TONES; t++) begin
            if ((c >= 2 || t != 0) && last_word_value[c][t] !== expected[c][t])
              fail($sformatf("channel %0d tone %0d: corrected word %08h, expected %08h", c, t, last_word_value[c][t], expected[c][t]));
          end
      end

      // LMS gain saturates at 0xFFFF with no signal, and at 0 against a strong one
      clamp_high_phase = int'($urandom_range(65535, 0));
      clamp_low_phase = int'($urandom_range(65535, 0));
      adc_mode[1] = 1;
      aom[1].closed_loop = 0;
      for (int t = 0; t < TONES; t++) aom[1].open_amplitude[t] = 0.0;
      aom[1].open_amplitude[0] = 1500.0;
      aom[1].open_phase[0] = 2.0 * PI * real'(clamp_low_phase) / 65536.0;
      table_write_ok(0, 0, 8'h80, 32'hF000_0000);
      table_write_ok(1, 0, 8'h02, 32'h0100_0000);
      push_word(0, 0, 32'h4000, clamp_high_phase);
      push_word(1, 0, 32'h0100, clamp_low_phase);
      cycles(5 * FRAME);
      table_read_ok(0, 0, 8'h80, entry);
      if (entry[31:16] !== 16'hFFFF) fail($sformatf("gain with no signal reads %04h, expected the ceiling FFFF", entry[31:16]));
      table_read_ok(1, 0, 8'h02, entry);
      if (entry[31:16] !== 16'h0000) fail($sformatf("gain against a strong signal reads %04h, expected the floor 0000", entry[31:16]));
      drain_words();
      case_large_updates();
    endtask

    // CASE: LMS updates of full size. Tone 0 of channels 2 and 3 hears a strong open-loop beat with SCALE 0, so that
    // each update adds E and subtracts Im almost whole: channel 2 takes steps of 0 against a clean beat, with Im up
    // to about 31000, and channel 3 steps of 1 against a beat clipped nearly square, with Im beyond 32768, so that
    // bit 14 of its update comes from bit 15 of Im. The word's phase turns by about a third of a turn every three
    // frames, so Im changes sign and the correction runs around the whole turn. LMS is turned on before the words
    // come and each tone moves to another bin at the end, so that no update of the bin may have read settings of
    // either set and the model ends with one value for it.
    task case_large_updates();
      int bin = 181;
      int amplitude = (bin << 7) | 37;
      real beat[2] = '{1950.0, 4000.0};
      int phase[2];
      bit [31:0] entry[2];
      bit [31:0] again;
      bit [3:0] quarters[2];
      int reads = 0;
      int updates[2];
      int beyond[2];
      longint largest_correction[2];
      longint largest_gain[2];
      longint first_cycle;
      for (int n = 0; n < 2; n++) begin
        int c = 2 + n;
        adc_mode[c] = 1;
        aom[c].closed_loop = 0;
        aom[c].noise = 3;
        for (int t = 0; t < TONES; t++) aom[c].open_amplitude[t] = 0.0;
        aom[c].open_amplitude[0] = beat[n];
        aom[c].open_phase[0] = 2.0 * PI * real'($urandom_range(1023, 0)) / 1024.0;
        table_write_ok(c, 0, bin, {16'h8000, 16'($urandom)});
        shadow_lms[c] = 4'h1;
        shadow_scale[c][0] = 16'h0000;
        shadow_step[c][0] = n == 0 ? 8'h00 : 8'h11;
        write_ok(lms_address(c), 32'h1);
        write_ok(scale_address(c, 0), 32'h0);
        write_ok(step_address(c, 0), 32'(shadow_step[c][0]));
        quarters[n] = 0;
        updates[n] = 0;
        beyond[n] = 0;
        largest_correction[n] = 0;
        largest_gain[n] = 0;
      end
      commit_ok();
      cycles(2 * FRAME);
      first_cycle = cyc;
      for (int n = 0; n < 2; n++) begin
        phase[n] = fresh_phase(2 + n, 0);
        push_word(2 + n, 0, amplitude, phase[n]);
      end
      cycles(3 * FRAME);

      // the entries read back while they move
      for (int k = 0; k < 24; k++) begin
        for (int n = 0; n < 2; n++) begin
          phase[n] = (phase[n] + 16'h5400 + int'($urandom_range(2047, 0))) & 16'hFFFF;
          last_phase[2 + n][0] = phase[n];
          push_word(2 + n, 0, amplitude, phase[n]);
        end
        cycles(3 * FRAME);
        for (int n = 0; n < 2; n++) begin
          table_read_ok(2 + n, 0, bin, entry[n]);
          quarters[n][entry[n][15:14]] = 1;
        end
        reads++;
      end

      // another bin for each tone: the entry holds the model's one value
      for (int n = 0; n < 2; n++) push_word(2 + n, 0, 30 << 7, fresh_phase(2 + n, 0));
      cycles(4 * FRAME);
      for (int n = 0; n < 2; n++) begin
        int c = 2 + n;
        int shift = int'(shadow_step[c][0][7:4]);
        table_read_ok(c, 0, bin, entry[n]);
        cycles(2 * FRAME);
        table_read_ok(c, 0, bin, again);
        if (again !== entry[n]) fail($sformatf("channel %0d tone 0 bin %0d reads %08h and then %08h after its word moved", c, bin, entry[n], again));
        if (!chan_failed[c] && models[c].size() > 0) begin
          channel_model model = models[c][0];
          if (model.count[0][bin] != 1 || model.value[0][bin][0] !== entry[n])
            fail($sformatf("channel %0d tone 0 bin %0d reads %08h after the updates; the model holds %0d values, first %08h",
                           c, bin, entry[n], model.count[0][bin], model.value[0][bin][0]));
          foreach (model.residuals[i]) begin
            residual_t window = model.residuals[i];
            if (window.tone == 0 && window.amplitude == amplitude && window.last >= first_cycle) begin
              longint step = window.imaginary >>> shift;
              updates[n]++;
              if (magnitude(step) > real'(largest_correction[n])) largest_correction[n] = longint'(magnitude(step));
              if (magnitude(window.error >>> shift) > real'(largest_gain[n])) largest_gain[n] = longint'(magnitude(window.error >>> shift));
              if (step >= 16384 || step < -16384) beyond[n]++;
            end
          end
        end
        $display("CASE full-size LMS updates, steps of %0d: %0d updates of channel %0d tone 0 bin %0d, largest correction step %0d and gain step %0d, %0d correction steps beyond +-16384; bits 15:14 of the %0d corrections read back took %0d of 4 values; final entry %08h",
                 shift, updates[n], c, bin, largest_correction[n], largest_gain[n], beyond[n], reads, $countones(quarters[n]), entry[n]);
        if (beyond[n] == 0) fail($sformatf("no LMS correction step of channel %0d reached 16384", c));
        if (quarters[n] != 4'hF) fail($sformatf("the corrections of channel %0d read back did not cover every value of bits 15:14", c));
      end
    endtask

    // TEST: CLOSED LOOP

    task test_closed_loop();
      // Tone 0 is judged on every channel. A second tone, where there is one, holds one word: a tone whose word
      // changes in the middle of another tone's window leaks into it, which no LMS step removes.
      int transit[CHANNELS] = '{0, 23, 211, 511};
      int pattern[CHANNELS] = '{2, 3, 2, 3};
      int step[CHANNELS] = '{0, 1, 0, 4};           // a pulse meets its own updates in flight, so long loops take small steps
      int beat[TONES] = '{3, 5, 7, 11};
      int periods = 18;
      power_up(0);
      for (int c = 0; c < CHANNELS; c++) begin
        set_channel(c, transit[c], 4'hF, CLOSED_LOOP_SCALE, step[c], step[c]);
        for (int t = 0; t < TONES; t++) shadow_frequency[c][t] = 32'(beat[t]) << 27;
        set_closed_loop(c, transit[c], 1000.0, 20000.0, 2);
      end
      shadow_step[2][2] = 8'h44;
      shadow_step[3][3] = 8'h44;
      bring_up(4'hF);
      stream_all(0, 4'hF);
      for (int c = 0; c < CHANNELS; c++) begin
        stream_pattern[c][0] = pattern[c];
        stream_amplitude[c][0] = 24000;
      end
      stream_pattern[2][2] = 4;
      stream_amplitude[2][2] = 20000;
      stream_pattern[3][3] = 4;
      stream_amplitude[3][3] = 12000;
      stream_depth = 24;
      streaming = 1;
      cycles((periods - 6) * 28 * FRAME);
      arm(4'hF);
      wait_capture(4'hF, 400);
      for (int c = 0; c < CHANNELS; c++) capture_and_check(c);
      drain_words();
      for (int c = 0; c < CHANNELS; c++) check_convergence(c, pattern[c] == 3);
      check_entry(0, 0, 24576);
      check_entry(1, 0, 24000);
      check_entry(2, 2, 20000);
      check_entry(3, 0, 24000);
      check_entry(3, 3, 12000);
    endtask

    function real magnitude(longint value);
      return value < 0 ? -real'(value) : real'(value);
    endfunction

    // Tone 0 windows of the last two ramps, or of the last 56 frames of pulses, are within 3%, and much better than at first.
    task check_convergence(int c, bit pulse);
      channel_model model;
      real first_sum = 0.0;
      real last_sum = 0.0;
      int first_n = 0;
      int last_n = 0;
      int bad = 0;
      longint end_cycle;
      if (!chan_failed[c] && models[c].size() > 0) begin
        model = models[c][0];
        end_cycle = model.residuals[model.residuals.size() - 1].last;
        foreach (model.residuals[i]) begin
          residual_t entry = model.residuals[i];
          real target = real'((longint'(entry.amplitude) * CLOSED_LOOP_SCALE) >> 15);
          if (entry.tone == 0 && entry.amplitude >= 8192) begin
            if (first_n < 28) begin
              first_sum += magnitude(entry.error);
              first_n++;
            end
            if (entry.last > end_cycle - 2 * 28 * FRAME) begin
              last_sum += magnitude(entry.error);
              last_n++;
              if (entry.amplitude >= 16384 &&
                  (magnitude(entry.error) > 0.03 * target + 40.0 || magnitude(entry.imaginary) > 0.03 * target + 40.0)) begin
                if (bad < 3) $display("channel %0d window ending in cycle %0d: amplitude %0d, error %0d, imaginary %0d",
                                      c, entry.last, entry.amplitude, entry.error, entry.imaginary);
                bad++;
              end
            end
          end
        end
        $display("channel %0d %s: mean amplitude error %0.1f over the first 28 windows, %0.1f over the last %0d",
                 c, pulse ? "pulses" : "ramp", first_n ? first_sum / first_n : 0.0, last_n ? last_sum / last_n : 0.0, last_n);
        if (last_n == 0 || first_n == 0) fail($sformatf("channel %0d: no window to judge", c));
        else if (last_sum / last_n > 0.2 * first_sum / first_n + 10.0) fail($sformatf("channel %0d: the table did not converge", c));
        if (bad > 0) fail($sformatf("channel %0d: %0d windows at the end still off by over 3%%", c, bad));
      end
    endtask

    // A converged entry against the inverse of the AOM
    task check_entry(int c, int t, int amplitude);
      bit [31:0] entry;
      real target = real'((longint'(amplitude) * CLOSED_LOOP_SCALE) >> 15);
      real wanted = aom[c].knee * 0.5 * $ln((1.0 + target / (15.984 * aom[c].full_scale)) /
                                            (1.0 - target / (15.984 * aom[c].full_scale)));
      real gain = wanted * 32768.0 / real'(amplitude);
      real shift = -aom[c].phase_shift[t] * 65536.0 / (2.0 * PI);
      int phase_error;
      table_read_ok(c, t, amplitude >> 7, entry);
      phase_error = int'($floor(shift + 0.5)) - int'(entry[15:0]);
      phase_error = ((phase_error + 32768) & 16'hFFFF) - 32768;
      $display("channel %0d tone %0d amplitude %0d: gain %04h against %0.0f, correction %04h, %0d off the AOM's phase",
               c, t, amplitude, entry[31:16], gain, entry[15:0], phase_error);
      if (magnitude(longint'(entry[31:16]) - longint'(gain)) > 0.02 * gain)
        fail($sformatf("channel %0d tone %0d: converged gain %04h is not within 2%% of %0.0f", c, t, entry[31:16], gain));
      if (phase_error > 300 || phase_error < -300)
        fail($sformatf("channel %0d tone %0d: converged correction %04h is %0d off the AOM's phase", c, t, entry[15:0], phase_error));
    endtask

    // TEST: HOST TABLE ACCESS

    task test_table();
      int busy_bins[TONES];
      bit [31:0] offsets = 0;
      longint anchor;
      int delays[CHANNELS] = '{7, 20, 64, 3};
      power_up(0);
      for (int c = 0; c < CHANNELS; c++) begin
        set_channel(c, delays[c], 4'hF, 16'h3000, 3, 3);
        set_open_loop(c, 500.0, 5);
      end
      bring_up(4'hF);

      // write and read back where nothing else writes
      for (int i = 0; i < 16; i++) begin
        int c = int'($urandom_range(3, 0));
        int t = int'($urandom_range(3, 0));
        int b = int'($urandom_range(255, 0));
        bit [31:0] entry = $urandom;
        bit [31:0] data;
        table_write_ok(c, t, b, entry);
        table_read_ok(c, t, b, data);
        if (data !== entry) fail($sformatf("table entry %0d/%0d/%0d reads %08h after writing %08h", c, t, b, data, entry));
      end

      // host writes to the bin that LMS updates in every frame, at every frame offset
      for (int t = 0; t < TONES; t++) begin
        busy_bins[t] = 40 + 50 * t;
        push_word(0, t, (busy_bins[t] << 7) | int'($urandom_range(127, 0)), fresh_phase(0, t));
      end
      cycles(6 * FRAME);
      anchor = hcyc;
      for (int k = 0; k < 64; k++) begin
        ahb_result_t result;
        int t = k % TONES;
        while (hcyc < anchor + 30 * k) @(negedge hclk);
        table_write(0, t, busy_bins[t], {16'($urandom_range(45000, 20000)), 16'($urandom)}, result);
        if (result.error) fail("table write ended ERROR");
        offsets[frame_count(result.start)] = 1;
        table_read(0, t, busy_bins[t], result);
        if (result.error) fail("table read ended ERROR");
      end
      if (offsets != 32'hFFFF_FFFF) fail($sformatf("host writes began at only %0d of the 32 frame offsets", $countones(offsets)));

      // host writes to the next bin of each of those tables, at every frame offset; the LMS writes of the busy bins
      // still land. 41 hclk periods are 127.1 core cycles, so each write starts about one offset earlier.
      for (int t = 0; t < TONES; t++) begin
        bit [31:0] covered = 0;
        anchor = hcyc;
        for (int k = 0; k < 36; k++) begin
          ahb_result_t result;
          while (hcyc < anchor + 41 * k) @(negedge hclk);
          table_write(0, t, busy_bins[t] + 1, away_from_unity(), result);
          if (result.error) fail("table write ended ERROR");
          covered[frame_count(result.start)] = 1;
        end
        if (covered != 32'hFFFF_FFFF)
          fail($sformatf("writes beside the busy bin of tone %0d began at only %0d of the 32 frame offsets", t, $countones(covered)));
      end

      // fill over garbage with LMS running, refill one channel, then read every entry through predistortion
      for (int i = 0; i < 24; i++) table_write_ok(1, i % TONES, int'($urandom_range(255, 0)), $urandom);
      stream_all(1, 4'hF);
      stream_low = 1;
      stream_high = 32767;
      stream_depth = 40;
      streaming = 1;
      cycles(12 * FRAME);
      begin
        bit accepted;
        fill(4'hF, accepted);
        if (!accepted) fail("FILL ended ERROR");
        cycles(100);
        fill(4'h2, accepted);
        if (!accepted) fail("FILL ended ERROR");
        wait_fill(4'hF);
      end
      stream_all(5, 4'hF);
      cycles(256 * FRAME + 4 * FRAME);
      drain_words();

      // tones beyond TONES and stopped channels end with ERROR
      for (int t = TONES; t < 16; t += 3) begin
        ahb_result_t result;
        ahb_read(table_address(2, t, 5), result);
        if (!result.error) fail($sformatf("table read of tone %0d ended OKAY", t));
        ahb_write(table_address(2, t, 5), 32'h1234_5678, result);
        if (!result.error) fail($sformatf("table write of tone %0d ended OKAY", t));
      end
      stop_channels(4'h8);
      hcycles(100);
      begin
        ahb_result_t result;
        ahb_read(table_address(3, 1, 9), result);
        if (!result.error) fail("table read of a stopped channel ended OKAY");
        ahb_write(table_address(3, 1, 9), 32'h1234_5678, result);
        if (!result.error) fail("table write of a stopped channel ended OKAY");
      end

      // a fill that names a stopped channel starts nothing
      for (int k = 0; k < 2; k++) begin
        bit accepted;
        bit [31:0] status;
        fill(k == 0 ? 4'h8 : 4'h9, accepted);
        if (accepted) fail("FILL naming a stopped channel ended OKAY");
        read_status(status);
        if (status[7:4] !== 4'h0) fail($sformatf("STATUS %08h: a refused fill started", status));
      end
      cycles(8 * FRAME);
      case_write_at_release();
    endtask

    // CASE: host writes and reads of the bin that each tone's held word reads, swept across that tone's release
    // slot so that some meet its predistortion read in one core cycle. LMS is off on channel 2, so every entry holds
    // the value last written, and a word read in the cycle of a write must show the entry before it. Each write is
    // followed by a write of the next bin and a read of the first, so that the read too crosses the slot while the
    // last data written differs from the entry the word needs.
    task case_write_at_release();
      int c = 2;
      int read_bins[TONES];
      int amplitudes[TONES];
      int phases[TONES];
      bit [31:0] entries[TONES];
      bit [31:0] neighbours[TONES];
      bit [31:0] covered[TONES];
      longint write_low[$];
      longint write_high[$];
      int write_tone[$];
      bit [31:0] write_before[$];
      bit [31:0] write_after[$];
      int read_backs = 0;
      int before_words = 0;
      int after_words = 0;
      int outside_words = 0;
      longint anchor;
      shadow_lms[c] = 4'h0;
      write_ok(lms_address(c), 32'h0);
      commit_ok();
      for (int t = 0; t < TONES; t++) begin
        read_bins[t] = 9 + 61 * t;
        amplitudes[t] = (read_bins[t] << 7) | int'($urandom_range(127, 0));
        phases[t] = fresh_phase(c, t);
        entries[t] = away_from_unity();
        neighbours[t] = away_from_unity();
        table_write_ok(c, t, read_bins[t], entries[t]);
        table_write_ok(c, t, read_bins[t] + 1, neighbours[t]);
        push_word(c, t, amplitudes[t], phases[t]);
      end
      cycles(6 * FRAME);

      // 41 hclk periods are 127.1 core cycles, so each step starts about one frame offset earlier
      watch(c);
      for (int t = 0; t < TONES; t++) begin
        covered[t] = 0;
        anchor = hcyc;
        for (int k = 0; k < 36; k++) begin
          ahb_result_t result;
          bit [31:0] entry = away_from_unity();
          while (hcyc < anchor + 41 * k) @(negedge hclk);
          table_write(c, t, read_bins[t], entry, result);
          if (result.error || result.aborted) begin
            fail($sformatf("table write of channel %0d tone %0d bin %0d at its release slot ended ERROR", c, t, read_bins[t]));
          end else begin
            covered[t][frame_count(result.start)] = 1;
            write_low.push_back(result.start);
            write_high.push_back(result.finish);
            write_tone.push_back(t);
            write_before.push_back(entries[t]);
            write_after.push_back(entry);
            entries[t] = entry;
          end
          neighbours[t] = away_from_unity();
          table_write_ok(c, t, read_bins[t] + 1, neighbours[t]);
          table_read(c, t, read_bins[t], result);
          if (result.error || result.aborted)
            fail($sformatf("table read of channel %0d tone %0d bin %0d beside its release slot ended ERROR", c, t, read_bins[t]));
          else if (result.data !== entries[t])
            fail($sformatf("channel %0d tone %0d bin %0d reads %08h after writing %08h beside its release slot",
                           c, t, read_bins[t], result.data, entries[t]));
          else read_backs++;
        end
      end
      cycles(2 * FRAME);
      watch_on = 0;
      for (int t = 0; t < TONES; t++) begin
        bit [31:0] data;
        table_read_ok(c, t, read_bins[t] + 1, data);
        if (data !== neighbours[t])
          fail($sformatf("channel %0d tone %0d bin %0d reads %08h, written %08h", c, t, read_bins[t] + 1, data, neighbours[t]));
        else read_backs++;
      end

      // words whose read cycle fell during a write to their bin
      foreach (log_cycle[i]) begin
        longint read_cycle = log_cycle[i] - latency_seen + 1;
        int t = log_tone[i];
        bit during = 0;
        foreach (write_low[w])
          if (write_tone[w] == t && read_cycle >= write_low[w] && read_cycle <= write_high[w]) begin
            during = 1;
            if (log_word[i] === predistort(amplitudes[t], write_before[w], phases[t])) before_words++;
            else if (log_word[i] === predistort(amplitudes[t], write_after[w], phases[t])) after_words++;
            else fail($sformatf("tone %0d word %08h in cycle %0d, read during the write of %08h over %08h, is neither",
                                t, log_word[i], log_cycle[i], write_after[w], write_before[w]));
          end
        if (!during) outside_words++;
      end
      $display("CASE host writes at the release slot of the bin read: %0d writes and %0d read-backs as written; of %0d words of channel %0d, %0d were read during a write to their bin (%0d with the entry before it, %0d with the one written), %0d outside any write",
               write_low.size(), read_backs, log_cycle.size(), c, before_words + after_words, before_words, after_words, outside_words);
      for (int t = 0; t < TONES; t++)
        if (covered[t] != 32'hFFFF_FFFF)
          fail($sformatf("writes to the bin read by tone %0d began at only %0d of the 32 frame offsets", t, $countones(covered[t])));
      if (before_words == 0) fail("no word was read during a write to its bin");
    endtask

    // TEST: CAPTURE

    task test_capture();
      int delays[CHANNELS] = '{12, 40, 3, 90};
      bit [31:0] progressive[256];
      bit [31:0] words[$];
      bit [31:0] status;
      bit [31:0] count;
      int have = 0;
      power_up(0);
      for (int c = 0; c < CHANNELS; c++) begin
        set_channel(c, delays[c], 4'hF, 16'h3000, 2, 2);
        set_open_loop(c, 350.0, 6);
      end
      bring_up(4'hF);
      stream_all(1, 4'hF);
      stream_pattern[2][0] = 0;
      stream_pattern[2][3] = 0;
      stream_low = 1;
      stream_high = 32767;
      stream_depth = 40;
      streaming = 1;
      cycles(16 * FRAME);

      // words read while the capture fills
      arm(4'h1);
      while (have < 256) begin
        read_ok(18'h00020, count);
        if (count > 256 || count < have) fail($sformatf("CAPTURE_COUNT_0 reads %0d after %0d", count, have));
        read_status(status);
        if (count < 256 && status[8] !== 1'b1 && status[12] !== 1'b1) fail($sformatf("STATUS %08h: capture 0 neither active nor done", status));
        for (; have < int'(count) && have < 256; have++) read_ok(capture_address(0, have), progressive[have]);
      end
      read_status(status);
      if (status[12] !== 1'b1 || status[8] !== 1'b0) fail($sformatf("STATUS %08h after 256 words: capture 0 not done", status));
      read_capture(0, words);
      for (int i = 0; i < 256; i++)
        if (words[i] !== progressive[i]) fail($sformatf("capture 0 word %0d read %08h while filling and %08h after", i, progressive[i], words[i]));
      check_capture(0, words, 256);

      // arming again clears the count and starts over
      arm(4'h2);
      do begin
        hcycles(10);
        read_ok(18'h00024, count);
      end while (count < 100);
      arm(4'h2);
      read_ok(18'h00024, count);
      if (count >= 100) fail($sformatf("CAPTURE_COUNT_1 reads %0d just after arming again", count));
      read_status(status);
      if (status[13] !== 1'b0) fail($sformatf("STATUS %08h: capture 1 done just after arming again", status));
      wait_capture(4'h2, 400);
      read_ok(18'h00024, count);
      if (count !== 256) fail($sformatf("CAPTURE_COUNT_1 reads %0d when done", count));
      capture_and_check(1);

      // CASE: tone 0 silent, so the capture starts at a residual of tone 1 or 2
      begin
        bit [31:0] words[$];
        arm(4'h4);
        wait_capture(4'h4, 400);
        read_status(status);
        read_ok(18'h00028, count);
        read_capture(2, words);
        check_capture(2, words, 256);
        $display("CASE capture with tone 0 silent: channel 2 done %0d, count %0d, first word of tone %0d, model %s",
                 status[14], count, words[0][31:29], choose(chan_failed[2], "disagrees", "agrees"));
        if (status[14] !== 1'b1 || count !== 256) fail($sformatf("capture of channel 2 with tone 0 silent: done %0d, count %0d", status[14], count));
      end

      // CASE: channel 3 stops in the middle of a capture while channels 0 and 1 complete theirs
      begin
        bit [31:0] words[$];
        bit [31:0] counts[CHANNELS];
        bit [31:0] again;
        bit [3:0] own = 1;
        arm(4'hB);
        do begin
          hcycles(10);
          read_ok(18'h0002C, count);
        end while (count < 40);
        stop_channels(4'h8);
        wait_capture(4'h3, 400);
        hcycles(100);
        read_status(status);
        for (int c = 0; c < CHANNELS; c++) read_ok(18'h00020 + 18'(4 * c), counts[c]);
        hcycles(200);
        read_ok(18'h0002C, again);
        own = counts[0] == 256 && counts[1] == 256 && counts[3] >= 40 && counts[3] < 256 && again == counts[3] &&
              status[13:12] == 2'b11 && status[15] == 1'b0 && status[11] == 1'b1;
        $display("CASE capture with channel 3 stopped during it: STATUS %08h, counts %0d %0d %0d %0d, channel 3 held at %0d: %s",
                 status, counts[0], counts[1], counts[2], counts[3], again, choose(own, "each channel's own", "NOT each channel's own"));
        if (!own) fail("capture flags and counts are not each channel's own");
        capture_and_check(1);
        read_capture(0, words);
        check_capture(0, words, 256);
        for (int i = 0; i < 256; i++) progressive[i] = words[i];
        words.delete();
        for (int i = 0; i < int'(counts[3]) && i < 256; i++) begin
          bit [31:0] data;
          read_ok(capture_address(3, i), data);
          words.push_back(data);
        end
        check_capture(3, words, words.size());
      end

      // capture memory is read-only; it keeps its words once the channel stops
      begin
        ahb_result_t result;
        ahb_write(capture_address(0, 3), 32'h5555_AAAA, result);
        if (!result.error) fail("write to capture memory ended OKAY");
        ahb_write(18'h00020, 32'h0, result);
        if (!result.error) fail("write to CAPTURE_COUNT_0 ended OKAY");
      end
      drain_words();
      stop_channels(4'h1);
      hcycles(60);
      for (int i = 0; i < 256; i += 17) begin
        bit [31:0] data;
        read_ok(capture_address(0, i), data);
        if (data !== progressive[i]) fail($sformatf("capture 0 word %0d reads %08h after the stop, %08h before", i, data, progressive[i]));
      end
    endtask

    // TEST: REGISTERS, DROPS AND COMMIT

    task unselected_write(bit [17:0] address, bit [31:0] data);
      while (ahb_busy) @(negedge hclk);
      ahb_busy = 1;
      @(negedge hclk);
      hsel = 0;
      htrans = 2'b10;
      hwrite = 1;
      haddr = address;
      @(negedge hclk);
      htrans = 2'b00;
      hwdata = data;
      @(negedge hclk);
      ahb_busy = 0;
    endtask

    task expect_error(bit write, bit [17:0] address, bit [2:0] size, string what);
      ahb_result_t result;
      ahb_access(write, address, 32'hFFFF_FFFF, size, 2'b10, result);
      if (!result.error) fail($sformatf("%s (%s of %05h, size %0d) ended OKAY", what, write ? "write" : "read", address, size));
    endtask

    task test_commit();
      ahb_result_t result;
      bit [31:0] data;
      power_up(0);

      // register map
      read_expect(A_ID, 32'h4143_0104, "ID");
      read_expect(A_ENABLE, 32'h0, "CHANNEL_ENABLE after reset");
      read_expect(A_COMMIT_STATUS, 32'h0, "COMMIT_STATUS after reset");
      read_expect(A_STATUS, 32'h0, "STATUS after reset");
      read_expect(A_DROP, 32'h0, "DROP_COUNT after reset");
      for (int c = 0; c < CHANNELS; c++) begin
        read_expect(18'h00020 + 18'(4 * c), 32'h0, "CAPTURE_COUNT after reset");
        read_expect(delay_address(c), 32'h0, "LOOP_DELAY after reset");
        read_expect(scale_address(c, 3), 32'h0, "SCALE after reset");
      end
      ahb_write(A_ENABLE, 32'hFFFF_FFFF, result);
      if (result.waits != 1) fail($sformatf("write of CHANNEL_ENABLE took %0d wait states, not one", result.waits));
      ahb_read(A_ENABLE, result);
      if (result.waits != 1) fail($sformatf("read of CHANNEL_ENABLE took %0d wait states, not one", result.waits));
      if (result.data !== 32'hF) fail($sformatf("CHANNEL_ENABLE reads %08h after writing all ones", result.data));
      for (int c = 0; c < CHANNELS; c++) begin
        int t = int'($urandom_range(3, 0));
        bit [31:0] value = $urandom;
        write_ok(delay_address(c), 32'hFFFF_FFFF);
        read_expect(delay_address(c), 32'h1FF, "LOOP_DELAY");
        write_ok(lms_address(c), 32'hFFFF_FFFF);
        read_expect(lms_address(c), 32'hF, "LMS_ENABLE");
        write_ok(frequency_address(c, t), value);
        read_expect(frequency_address(c, t), value, "FREQUENCY");
        write_ok(scale_address(c, t), 32'hFFFF_FFFF);
        read_expect(scale_address(c, t), 32'hFFFF, "SCALE");
        write_ok(step_address(c, t), value);
        read_expect(step_address(c, t), {24'h0, value[7:0]}, "STEP");
      end

      // errors, and transfers that do nothing
      write_ok(A_ENABLE, 32'h5);
      expect_error(1, A_ENABLE, 3'd0, "byte write");
      expect_error(1, A_ENABLE, 3'd1, "halfword write");
      expect_error(0, A_ENABLE, 3'd3, "doubleword read");
      expect_error(1, 18'h00005, 3'd2, "unaligned write");
      expect_error(0, 18'h00006, 3'd2, "unaligned read");
      expect_error(0, 18'h00040, 3'd2, "unmapped read");
      expect_error(1, 18'h00108, 3'd2, "unmapped write");
      expect_error(0, 18'h0010C, 3'd2, "unmapped read");
      expect_error(0, 18'h0011C, 3'd2, "unmapped read");
      expect_error(1, 18'h00150, 3'd2, "frequency of tone 4");
      expect_error(0, 18'h00500, 3'd2, "loop delay of channel 4");
      expect_error(0, 18'h21000, 3'd2, "beyond capture memory");
      expect_error(1, 18'h3FFFC, 3'd2, "top of the map");
      expect_error(1, A_ID, 3'd2, "write to ID");
      expect_error(1, A_COMMIT_STATUS, 3'd2, "write to COMMIT_STATUS");
      expect_error(1, A_STATUS, 3'd2, "write to STATUS");
      expect_error(1, 18'h0002C, 3'd2, "write to CAPTURE_COUNT_3");
      expect_error(1, capture_address(2, 7), 3'd2, "write to capture memory");
      ahb_access(1, A_ENABLE, 32'hA, 3'd2, 2'b00, result);
      if (result.waits != 0 || result.error) fail("IDLE transfer was not OKAY with no wait state");
      ahb_access(1, A_ENABLE, 32'hA, 3'd2, 2'b01, result);
      if (result.waits != 0 || result.error) fail("BUSY transfer was not OKAY with no wait state");
      unselected_write(A_ENABLE, 32'hA);
      read_expect(A_ENABLE, 32'h5, "CHANNEL_ENABLE after refused, idle and unselected writes");
      for (int c = 0; c < CHANNELS; c++) write_ok(lms_address(c), 32'h0);

      // words for stopped channels and absent tones are dropped and counted
      for (int i = 0; i < 5; i++) push_word(i % CHANNELS, i % TONES, 1000, 2000);
      cycles(40 * FRAME / 8);
      read_expect(A_DROP, 32'd5, "DROP_COUNT with every channel stopped");
      for (int c = 0; c < CHANNELS; c++) begin
        set_channel(c, 5 + 13 * c, 4'hF, 16'h3000, 2, 3);
        set_open_loop(c, 400.0, 3);
      end
      shadow_enable = 0;
      bring_up(4'h1);
      for (int i = 0; i < 3; i++) push_word(0, TONES + i, 1000, 2000);
      push_word(2, 1, 1000, 2000);
      push_word(3, 1, 1000, 2000);
      push_word(0, 1, 3000, 4000);
      cycles(3 * FRAME);
      read_expect(A_DROP, 32'd10, "DROP_COUNT");
      write_ok(A_DROP, 32'h1234);
      read_expect(A_DROP, 32'd0, "DROP_COUNT after a write");

      // commit in mid-traffic; a shadow write waits for it and does not join it
      stream_all(1, 4'hF);
      stream_low = 1;
      stream_high = 32767;
      stream_depth = 40;
      streaming = 1;
      cycles(20 * FRAME);
      write_shadows(4'hE);
      shadow_enable = 4'h3;
      write_ok(A_ENABLE, 32'h3);
      begin
        ahb_result_t commit_result;
        ahb_result_t later;
        prepare_commit();
        ahb_write(A_COMMIT, 32'h0, commit_result);
        if (commit_result.error) fail("COMMIT ended ERROR");
        ahb_write(A_ENABLE, 32'hF, later);
        if (later.error) fail("shadow write after COMMIT ended ERROR");
        if (later.waits < 2) fail($sformatf("shadow write after COMMIT took %0d wait states; it did not wait for the commit", later.waits));
        commits++;
        apply_commit(commit_result.start, later.finish);
        shadow_enable = 4'hF;
        wait_running(4'h2, commit_result.start);
      end
      refill(4'h2);
      cycles(20 * FRAME);
      read_status(data);
      if (data[3:0] !== 4'h3) fail($sformatf("STATUS %08h: running %04b where the commit applied 0011", data, data[3:0]));
      read_expect(A_ENABLE, 32'hF, "CHANNEL_ENABLE shadow written during the commit");
      start_channels(4'hC);
      begin
        bit accepted;
        fill(4'hC, accepted);
        wait_fill(4'hC);
      end
      cycles(20 * FRAME);

      // LMS enable changed in mid-traffic
      shadow_lms[0] = 4'h5;
      shadow_lms[2] = 4'hA;
      write_ok(lms_address(0), 32'h5);
      write_ok(lms_address(2), 32'hA);
      commit_ok();
      cycles(30 * FRAME);
      arm(4'h5);
      wait_capture(4'h5, 400);
      capture_and_check(0);
      capture_and_check(2);

      // CASE: FREQUENCY and LOOP_DELAY committed while the channel runs with LMS on act at its next start
      begin
        bit [31:0] taken_frequency[TONES];
        int taken_delay = int'(active_delay[0]);
        bit held_values = 0;
        bit new_values = 0;
        for (int t = 0; t < TONES; t++) taken_frequency[t] = active_frequency[0][t];
        shadow_lms[0] = 4'hF;
        shadow_delay[0] = 9'd77;
        write_ok(lms_address(0), 32'hF);
        write_ok(delay_address(0), 32'd77);
        for (int t = 0; t < TONES; t++) begin
          shadow_frequency[0][t] = $urandom;
          write_ok(frequency_address(0, t), shadow_frequency[0][t]);
        end
        commit_ok();
        cycles(4 * FRAME);
        arm(4'h1);
        wait_capture(4'h1, 400);
        capture_and_check(0);
        held_values = models[0].size() > 0 && models[0][0].alive && models[0][0].loop_delay == taken_delay &&
                    models[0][0].frequency[0] == taken_frequency[0];
        stop_channels(4'h1);
        hcycles(60);
        start_channels(4'h1);
        cycles(4 * FRAME);
        arm(4'h1);
        wait_capture(4'h1, 400);
        capture_and_check(0);
        new_values = models[0].size() > 0 && models[0][0].alive && models[0][0].loop_delay == 77 &&
                   models[0][0].frequency[0] == shadow_frequency[0][0];
        $display("CASE commit of FREQUENCY and LOOP_DELAY while running: capture before the restart %s the values taken at the start (delay %0d), capture after it %s the new ones (delay 77)",
                 choose(held_values, "matches", "does not match"), taken_delay, choose(new_values, "matches", "does not match"));
        if (!held_values || !new_values) fail("FREQUENCY and LOOP_DELAY did not act at the next start");
      end

      // CASE: SCALE and STEP committed in the middle of a capture, each update per the window timing rule
      begin
        bit [31:0] entry;
        bit accepted;
        longint low, high;
        int old_windows = 0;
        int either_windows = 0;
        int new_windows = 0;
        arm(4'h4);
        cycles(20 * FRAME);
        for (int t = 0; t < TONES; t++) begin
          shadow_scale[2][t] = 16'h5000 + 16'(t * 16'h0400);
          shadow_step[2][t] = {4'(1 + t % 2), 4'(3 - t % 2)};
          write_ok(scale_address(2, t), 32'(shadow_scale[2][t]));
          write_ok(step_address(2, t), 32'(shadow_step[2][t]));
        end
        commit(accepted, low, high);
        if (!accepted) fail("COMMIT ended ERROR");
        wait_capture(4'h4, 400);
        capture_and_check(2);
        foreach (capture_lasts[i])
          if (capture_lasts[i] <= low - LMS_LANDING) old_windows++;
          else if (capture_lasts[i] >= high + NEW_AFTER) new_windows++;
          else either_windows++;
        $display("CASE commit of SCALE and STEP in mid-traffic (apply in cycles %0d to %0d): the capture %s the model with %0d windows on the old settings, %0d on either and %0d on the new",
                 low, high, choose(chan_failed[2], "disagrees with", "agrees with"), old_windows, either_windows, new_windows);
        if (old_windows == 0 || new_windows == 0) fail("the capture did not span the SCALE and STEP commit");
        for (int i = 0; i < 16; i++) table_read_ok(2, i % TONES, int'($urandom_range(255, 0)), entry);
      end
      drain_words();
    endtask

    // TEST: STOP AND START

    task test_stop_start();
      bit [31:0] captured[$];
      int touched_tone[$];
      int touched_bin[$];
      bit [31:0] status;
      power_up(0);
      for (int c = 0; c < CHANNELS; c++) begin
        set_channel(c, 3, c == 1 ? 4'h0 : 4'hF, 16'h3000, 2, 2);
        set_open_loop(c, 400.0, 3);
      end
      bring_up(4'hF);
      stream_all(1, 4'hF);
      stream_low = 1;
      stream_high = 32767;
      stream_depth = 40;
      streaming = 1;
      cycles(10 * FRAME);
      arm(4'h2);
      wait_capture(4'h2, 400);
      read_capture(1, captured);
      check_capture(1, captured, 256);

      // from the stop commit until the gate has closed
      for (int k = 0; k < 24; k++) begin
        ahb_result_t commit_result;
        ahb_result_t access;
        int t = k % TONES;
        int b = 100 + k;
        if (!chan_active[1]) begin
          start_channels(4'h2);
          cycles(4 * FRAME);
        end
        shadow_enable = 4'hD;
        write_ok(A_ENABLE, 32'hD);
        prepare_commit();
        foreach (models[1][i]) models[1][i].stop_begin(cyc);
        ahb_write(A_COMMIT, 32'h0, commit_result);
        hcycles(k);
        case (k % 4)
          0: ahb_read(table_address(1, t, b), access);
          1: begin
            ahb_write(table_address(1, t, b), $urandom, access);
            touched_tone.push_back(t);
            touched_bin.push_back(b);
          end
          2: ahb_read(capture_address(1, k), access);
          default: ahb_read(A_STATUS, access);
        endcase
        commits++;
        apply_commit(commit_result.start, access.finish);
        case (k % 4)
          0, 1: if (!access.error) fail($sformatf("table access %0d hclk cycles after a stop commit ended OKAY", k));
          2: if (access.error || access.data !== captured[k]) fail($sformatf("capture read %0d hclk cycles after a stop commit: %s %08h",
                                                                      k, access.error ? "ERROR" : "OKAY", access.data));
          default: if (access.error || access.data[1] !== 1'b0) fail($sformatf("STATUS after a stop commit: %08h", access.data));
        endcase
        hcycles(int'($urandom_range(60, 20)));
      end

      // from before the gate opens to after the channel runs
      for (int k = 0; k < 16; k++) begin
        ahb_result_t commit_result;
        ahb_result_t access;
        int t = k % TONES;
        int b = 140 + k;
        bit [31:0] entry = $urandom;
        hcycles(60);
        shadow_enable = 4'hF;
        write_ok(A_ENABLE, 32'hF);
        prepare_commit();
        ahb_write(A_COMMIT, 32'h0, commit_result);
        hcycles(k);
        case (k % 3)
          0: ahb_read(table_address(1, t, b), access);
          1: ahb_write(table_address(1, t, b), entry, access);
          default: ahb_read(capture_address(1, 200 + k), access);
        endcase
        commits++;
        apply_commit(commit_result.start, access.finish);
        wait_running(4'h2, commit_result.start);
        if (k % 3 == 2) begin
          if (access.error || access.data !== captured[200 + k]) fail($sformatf("capture read %0d hclk cycles after a start commit", k));
        end else if (!access.error) begin
          if (k % 3 == 1) foreach (models[1][i]) models[1][i].host_write(t, b, entry, access.start, access.finish);
          else foreach (models[1][i]) begin
            string text;
            if (!models[1][i].host_read(t, b, access.data, access.start, access.finish, text)) models[1][i].fail(text);
          end
          prune(1);
        end
        if (k % 3 == 1) begin
          touched_tone.push_back(t);
          touched_bin.push_back(b);
        end
        $display("access %0d hclk cycles after the start commit: %s", k, access.error ? "ERROR" : "OKAY");
        cycles(3 * FRAME);
        stop_channels(4'h2);
      end

      // restarted: tables kept, every refused write left no trace
      hcycles(60);
      start_channels(4'h2);
      cycles(6 * FRAME);
      foreach (touched_tone[i]) begin
        bit [31:0] data;
        table_read_ok(1, touched_tone[i], touched_bin[i], data);
      end

      // a stop waits for the fill
      for (int i = 0; i < 8; i++) table_write_ok(2, i % TONES, 3 + 31 * i, 32'h1234_0000 + i);
      begin
        bit accepted;
        fill(4'h4, accepted);
        if (!accepted) fail("FILL ended ERROR");
      end
      stop_channels(4'h4);
      hcycles(200);
      start_channels(4'h4);
      for (int i = 0; i < 8; i++) begin
        bit [31:0] data;
        table_read_ok(2, i % TONES, 3 + 31 * i, data);
        if (data !== UNITY_ENTRY) fail($sformatf("entry %0d of channel 2 reads %08h after a fill cut by a stop", 3 + 31 * i, data));
      end

      // CASE: a start that comes while the stop still waits for a fill, on every channel
      begin
        bit accepted;
        longint fill_low, fill_high;
        longint low, high;
        fill_window(4'hF, accepted, fill_low, fill_high);
        if (!accepted) fail("FILL ended ERROR");
        stop_channels(4'hF);
        shadow_enable = 4'hF;
        write_ok(A_ENABLE, 32'hF);
        commit(accepted, low, high);
        if (!accepted) fail("COMMIT ended ERROR");
        $display("CASE start while a stop waits for the fill: the start was applied by cycle %0d, %0d cycles into the FILL write's 256-cycle fill",
                 high, high - fill_low);
        if (high >= fill_low + BINS) fail("the start commit came after the fill had ended");
        wait_running(4'hF, low);
        for (int c = 0; c < CHANNELS; c++) begin
          bit [31:0] data;
          table_read_ok(c, c, 17 + 40 * c, data);
        end
      end

      // a start and a stop that meet
      stop_channels(4'h8);
      hcycles(100);
      shadow_enable = 4'hF;
      write_ok(A_ENABLE, 32'hF);
      commit_ok();
      shadow_enable = 4'h7;
      write_ok(A_ENABLE, 32'h7);
      commit_ok();
      hcycles(150);
      read_status(status);
      if (status[3] !== 1'b0) fail($sformatf("STATUS %08h: channel 3 runs after a start and then a stop", status));
      hcycles(100);
      read_status(status);
      if (status[3] !== 1'b0) fail($sformatf("STATUS %08h: channel 3 runs after a start and then a stop", status));
      start_channels(4'h8);
      cycles(4 * FRAME);
      begin
        bit accepted;
        longint low, high;
        shadow_enable = 4'h7;
        write_ok(A_ENABLE, 32'h7);
        commit(accepted, low, high);
        shadow_enable = 4'hF;
        write_ok(A_ENABLE, 32'hF);
        commit(accepted, low, high);
        wait_running(4'h8, low);
      end
      case_stop_at_release();
      cycles(20 * FRAME);
      drain_words();
    endtask

    // Running rises at frame count 0 of the frame after the preload frame, which is the first frame that begins at
    // least two cycles after the start. With a start applied from low to high, every STATUS read that shows the
    // channel running must end after the earliest such cycle, and when the start surely came after the stop was done,
    // every read that begins after the latest must show it running.
    task wait_restart(int c, longint low, longint high, bit bounded);
      longint earliest = next_count(low + 2, 0) + FRAME;
      longint latest = next_count(high + 2, 0) + FRAME;
      bit started = 0;
      for (int poll = 0; poll < 80 && !started; poll++) begin
        ahb_result_t result;
        ahb_read(A_STATUS, result);
        if (result.error || result.aborted) begin
          fail("STATUS read ended ERROR");
        end else if (result.data[c]) begin
          if (result.finish < earliest)
            fail($sformatf("channel %0d runs by cycle %0d, before frame count 0 in cycle %0d that follows the preload frame of a start applied from cycle %0d",
                           c, result.finish, earliest, low));
          start_models(c);
          started = 1;
        end else if (bounded && result.start >= latest) begin
          fail($sformatf("channel %0d is not running in a STATUS read from cycle %0d, after frame count 0 in cycle %0d that follows the preload frame of a start applied by cycle %0d",
                         c, result.start, latest, high));
        end
      end
      if (!started) fail($sformatf("channel %0d did not start", c));
    endtask

    // Rising core edges in the next span ps. A transfer asked for at a falling hclk edge has its address phase at
    // the rising edge one and a half hclk periods later.
    function longint core_rises(longint span);
      longint now = now_ps();
      return (now + span + core_half_ps) / (2 * core_half_ps) - (now + core_half_ps) / (2 * core_half_ps);
    endfunction

    // CASE: stop commits whose apply sweeps across the release slots of channel 0, each followed by a restart. Every
    // tone of channel 0 holds a word, so while the channel runs a corrected word leaves every 8 cycles: the words
    // must run without a gap until running falls inside the apply window, and none may follow. The restart must come
    // at the stated frame, the words after it must match the model, and the bins read at the stop read back as the
    // model holds them, a window in flight at the stop having updated its bin or not. Every other restart is
    // committed as soon as the stop's handshake ends, while the stop may still be in progress, so that only its
    // earliest frame is known. The stream to channel 0 is turned off and each restart gets one word per tone, since
    // a word taken while the channel was stopped may reach it before the bench has seen it run again.
    task case_stop_at_release();
      int c = 0;
      bit [31:0] offsets = 0;
      int rounds = 0;
      int bounded = 0;
      for (int t = 0; t < TONES; t++) stream_pattern[c][t] = 0;
      cycles(10 * FRAME);
      for (int k = 0; k < 40 && offsets != 32'hFFFF_FFFF; k++) begin
        bit accepted;
        int target = 0;
        longint low, high;
        longint restart_low, restart_high;
        longint previous = -1;
        int gaps = 0;
        int stopped_bins[TONES];
        bit stopped_held[TONES];
        bit [31:0] status;
        bit ready = 0;

        // a word on every tone
        for (int wait_frames = 0; wait_frames < 24 && !ready; wait_frames++) begin
          cycles(FRAME);
          ready = !chan_failed[c] && models[c].size() > 0;
          for (int t = 0; t < TONES; t++) if (ready && !models[c][0].held_valid[t]) ready = 0;
        end
        if (!ready) fail($sformatf("channel %0d: not every tone had a word before the stop", c));
        shadow_enable = active_enable & ~4'(1 << c);
        write_ok(A_ENABLE, 32'(shadow_enable));
        while (offsets[target]) target++;
        do @(negedge hclk); while (frame_count(cyc + core_rises(3 * HCLK_HALF_PS)) != target);
        watch(c);
        commit(accepted, low, high);
        watch_on = 0;
        if (!accepted) begin
          fail("stop COMMIT ended ERROR");
        end else begin
          offsets[frame_count(low)] = 1;
          rounds++;
        end

        // words up to the stop without a gap, the last one no earlier than a slot before the apply window
        foreach (log_cycle[i])
          if (log_cycle[i] >= low - 2 * FRAME) begin
            if (previous >= 0 && log_cycle[i] - previous != SLOT) gaps++;
            previous = log_cycle[i];
          end
        if (gaps > 0) fail($sformatf("stop %0d: the words of channel %0d left a gap and went on before the stop", k, c));
        if (previous < low - SLOT || previous >= high)
          fail($sformatf("stop %0d: the last word of channel %0d came in cycle %0d, for a stop applied from cycle %0d to %0d",
                         k, c, previous, low, high));
        read_status(status);
        if (status[c] !== 1'b0) fail($sformatf("stop %0d: STATUS %08h shows channel %0d running after its stop commit", k, status, c));
        for (int t = 0; t < TONES; t++) begin
          stopped_held[t] = models[c].size() > 0 && models[c][0].stopped_valid[t];
          stopped_bins[t] = models[c].size() > 0 ? models[c][0].stopped_amplitude[t] >> 7 : 0;
        end

        // restart
        if (k % 2 == 0) begin
          hcycles(60);
          bounded++;
        end
        shadow_enable = active_enable | 4'(1 << c);
        write_ok(A_ENABLE, 32'(shadow_enable));
        commit(accepted, restart_low, restart_high);
        if (!accepted) fail("start COMMIT ended ERROR");
        else wait_restart(c, restart_low, restart_high, k % 2 == 0);
        for (int t = 0; t < TONES; t++) push_word(c, t, int'($urandom_range(32767, 1)), fresh_phase(c, t));
        for (int t = 0; t < TONES; t++)
          if (stopped_held[t]) begin
            bit [31:0] data;
            table_read_ok(c, t, stopped_bins[t], data);
          end
      end
      $display("CASE stop commits across the release slots of channel %0d: %0d stop commits began at %0d of 32 frame offsets; words ran without a gap up to each apply window; %0d restarts after the stop was done came within their stated frames, %0d committed at once came no earlier than theirs",
               c, rounds, $countones(offsets), bounded, rounds - bounded);
      if (offsets != 32'hFFFF_FFFF) fail($sformatf("stop commits began at only %0d of the 32 frame offsets", $countones(offsets)));
    endtask

    // TEST: RESETS

    function void save_shadows();
      saved_enable = shadow_enable;
      saved_delay = shadow_delay;
      saved_lms = shadow_lms;
      saved_frequency = shadow_frequency;
      saved_scale = shadow_scale;
      saved_step = shadow_step;
    endfunction

    task restore_shadows(bit [3:0] mask);
      shadow_enable = saved_enable;
      shadow_delay = saved_delay;
      shadow_lms = saved_lms;
      shadow_frequency = saved_frequency;
      shadow_scale = saved_scale;
      shadow_step = saved_step;
      write_shadows(mask);
    endtask

    task wait_address(bit [17:0] address);
      do @(posedge hclk); while (!(!host_in_reset(now_ps()) && hsel && htrans[1] && haddr == address && hreadyout === 1'b1));
    endtask

    task test_resets();
      bit [31:0] captured[$];
      bit [31:0] status;
      int delays[CHANNELS] = '{4, 17, 33, 2};
      power_up(1);
      for (int c = 0; c < CHANNELS; c++) begin
        set_channel(c, delays[c], 4'hF, 16'h3000, 2, 2);
        set_open_loop(c, 400.0, 3);
      end
      shadow_enable = 4'hF;
      save_shadows();
      bring_up(4'hF);
      stream_all(1, 4'hF);
      stream_low = 1;
      stream_high = 32767;
      stream_depth = 40;
      streaming = 1;
      cycles(8 * FRAME);
      arm(4'h1);
      wait_capture(4'h1, 400);
      read_capture(0, captured);
      check_capture(0, captured, 256);

      // hresetn alone in mid-traffic, after an odd and after an even number of commits; a transfer whose address
      // phase is at the first rising edge after the release is taken
      for (int round = 0; round < 2; round++) begin
        ahb_result_t result;
        if (round == 1) begin
          restore_shadows(4'hF);
          commit_ok();
        end
        $display("hresetn alone after %0d commits", commits);
        hclk_random_point();
        reset_pulse(0, 0, 1, RESET_NS);
        ahb_write(A_ENABLE, 32'h6, result);
        if (result.aborted || result.error) begin
          fail($sformatf("write in the first cycle after hresetn %s", choose(result.aborted, "did not end", "ended ERROR")));
        end else begin
          if (result.address_waits != 0)
            fail($sformatf("write in the first cycle after hresetn was held %0d cycles in its address phase", result.address_waits));
          shadow_enable = 4'h6;
          read_expect(A_ENABLE, 32'h6, "CHANNEL_ENABLE written in the first cycle after hresetn");
        end
        read_expect(delay_address(1), 32'h0, "LOOP_DELAY_1 shadow after hresetn");
        read_expect(A_COMMIT_STATUS, 32'h0, "COMMIT_STATUS after hresetn");
        cycles(24 * FRAME);
        read_status(status);
        if (status[3:0] !== 4'hF) fail($sformatf("STATUS %08h after hresetn alone: the active set changed", status));
      end
      restore_shadows(4'hF);

      // seq_rst_n alone; the driver offers a word in the first cycle after it
      @(negedge seq_clk);
      #0.4;
      reset_pulse(0, 1, 0, RESET_NS);
      cycles(24 * FRAME);

      // CASE: core reset in mid-traffic. Tables are undefined until filled, and a core access in the first cycle
      // after the reset is answered.
      @(negedge core_clk);
      #0.7;
      reset_pulse(1, 0, 0, RESET_NS);
      begin
        ahb_result_t result;
        ahb_read(A_STATUS, result);
        if (!result.error && result.data[3:0] !== 4'h0) fail($sformatf("STATUS %08h right after a core reset", result.data));
      end
      read_status(status);
      if (status[15:0] !== 16'h0) fail($sformatf("STATUS %08h after a core reset", status));
      start_channels(4'hF);
      begin
        string refused;
        string accepted_text;
        bit flagged;
        bit passed;
        int undefined_count = models[0].size() > 0 ? models[0][0].undefined_entries() : 0;
        int checked = models[0].size() > 0 ? models[0][0].words_checked : 0;
        flagged = model_flags_undefined(0, refused);
        refill(4'hF);
        cycles(24 * FRAME);
        passed = !model_flags_undefined(0, accepted_text);
        $display("CASE core reset in mid-traffic: %0d of %0d entries of channel 0 undefined after it; before the fill the model %s (%s); after the fill it %s; %0d words checked since",
                 undefined_count, TONES * BINS,
                 choose(flagged, "refuses a word corrected from the table", "ACCEPTS a word corrected from the table"), refused,
                 choose(passed, "accepts it", {"refuses it: ", accepted_text}),
                 models[0].size() > 0 ? models[0][0].words_checked - checked : 0);
        if (undefined_count != TONES * BINS) fail("the model does not hold every entry undefined after a core reset");
        if (!flagged) fail("the model accepts a word corrected from a table left undefined by the core reset");
        if (!passed) fail("the model refuses a word corrected from a filled table");
      end

      // all three at once; a shadow write in the first cycle after them is taken
      @(negedge core_clk);
      #0.7;
      reset_pulse(1, 1, 1, RESET_NS);
      begin
        ahb_result_t result;
        ahb_write(delay_address(2), 32'h5A, result);
        if (result.aborted || result.error)
          fail($sformatf("write in the first cycle after all resets %s", choose(result.aborted, "did not end", "ended ERROR")));
        else read_expect(delay_address(2), 32'h5A, "LOOP_DELAY_2 written in the first cycle after all resets");
      end
      restore_shadows(4'hF);
      start_channels(4'hF);
      refill(4'hF);
      cycles(24 * FRAME);

      // core accesses and a commit while the core is in reset end with ERROR
      @(negedge core_clk);
      #0.7;
      fork
        reset_pulse(1, 0, 0, 700.0);
        begin
          ahb_result_t result;
          bit accepted;
          longint low, high;
          hcycles(8);
          ahb_read(A_STATUS, result);
          if (!result.error) fail("STATUS read during a core reset ended OKAY");
          ahb_read(table_address(1, 1, 1), result);
          if (!result.error) fail("table read during a core reset ended OKAY");
          ahb_read(capture_address(1, 1), result);
          if (!result.error) fail("capture read during a core reset ended OKAY");
          commit(accepted, low, high);
          if (accepted) fail("COMMIT during a core reset ended OKAY");
          read_expect(A_COMMIT_STATUS, 32'h0, "COMMIT_STATUS after a refused commit");
        end
      join
      hcycles(80);
      read_status(status);
      if (status[3:0] !== 4'h0) fail($sformatf("STATUS %08h: a commit refused during a core reset was applied later", status));
      case_commit_after_core_reset();
      start_channels(4'hF);
      refill(4'hF);
      cycles(16 * FRAME);
      drain_words();
      case_reset_in_traffic();
      case_capture_mode();
    endtask

    // CASE: core reset in mid-traffic, a second time, with words streaming, core accesses in flight across the fall
    // and the release, and the LMS on in every channel. The fall moves across the frame from round to round, and the
    // last round takes all three resets. Every other fall comes in the first half of a core cycle, so that the dds
    // outputs are judged before any clock edge has followed the asynchronous assertion. Writes to CAPTURE_ARM and
    // DROP_COUNT are in flight up to the fall and reads after it: a write cut short by the reset may have acted
    // before it, but one that acted after it would show in STATUS or in DROP_COUNT. The words left queued go to
    // stopped channels and are dropped.
    task case_reset_in_traffic();
      int offsets[4] = '{5, 12, 19, 27};
      int worked = 0;
      int dropped = 0;
      int cut = 0;
      for (int round = 0; round < 4; round++) begin
        bit all = round == 3;
        bit in_flight = 1;
        bit fell = 0;
        bit [31:0] status;
        bit [31:0] drops;
        streaming = 1;
        cycles(6 * FRAME);
        fork
          for (int n = 0; in_flight; n++) begin
            ahb_result_t result;
            fell |= !core_up;
            case (fell ? n % 2 : 2 + n % 2)
              0: ahb_read(A_STATUS, result);
              1: ahb_read(table_address(n % CHANNELS, n % TONES, 64 + n % 32), result);
              2: ahb_write(A_ARM, 32'hF, result);
              default: ahb_write(A_DROP, 32'h0, result);
            endcase
            if (!fell && (result.error || result.aborted)) cut++;
          end
          begin
            wait_cycle(next_count(cyc + 2, offsets[round]));
            if (round % 2 == 0) @(posedge core_clk);
            #0.7;
            reset_pulse(1, all, all, RESET_NS + 7.3 * real'(round));
            hcycles(4);
            in_flight = 0;
          end
        join

        // state right after it
        if (all) restore_shadows(4'hF);
        else for (int c = 0; c < CHANNELS; c++) read_expect(delay_address(c), 32'(shadow_delay[c]), "LOOP_DELAY after a core reset");
        read_expect(A_COMMIT_STATUS, 32'h0, "COMMIT_STATUS after a core reset in mid-traffic");
        read_status(status);
        if (status[15:0] !== 16'h0) fail($sformatf("STATUS %08h after a core reset in mid-traffic", status));
        for (int c = 0; c < CHANNELS; c++)
          read_expect(18'h00020 + 18'(4 * c), 32'h0, "CAPTURE_COUNT after a core reset in mid-traffic");
        for (int i = 0; i < 100 && seq_queue.size() > 0; i++) cycles(FRAME);
        cycles(4 * FRAME);
        read_ok(A_DROP, drops);
        if (drops != 32'(fifo_words))
          fail($sformatf("DROP_COUNT reads %0d after a core reset, with %0d words taken since for stopped channels", drops, fifo_words));
        dropped += int'(drops);

        // back to work, with the first residuals after the restart captured
        start_channels(4'hF);
        refill(4'hF);
        arm(4'(1 << round));
        wait_capture(4'(1 << round), 400);
        capture_and_check(round);
        cycles(4 * FRAME);
        if (!chan_failed[round]) worked++;
      end
      $display("CASE core reset in mid-traffic at frame counts 5, 12, 19 and 27: %0d of 4 channels restarted and captured their first residuals as the model has them; %0d words dropped in all, %0d writes cut short by the reset",
               worked, dropped, cut);
      drain_words();
    endtask

    // Resets in capture mode, the core's alone or all three. They are released just after a rising edge of scan_clk,
    // as an AHB-Lite system releases hresetn, and every domain leaves reset at the next one.
    task capture_reset(bit all, real length);
      @(negedge scan_clk);
      #10.0;
      core_rst_n_level = 0;
      core_fall_ps = now_ps();
      core_down();
      if (all) begin
        seq_rst_n_level = 0;
        hresetn_level = 0;
        seq_fall_ps = core_fall_ps;
        host_fall_ps = core_fall_ps;
        seq_down();
        host_down();
      end
      #(length);
      @(posedge scan_clk);
      #2.0;
      core_rst_n_level = 1;
      core_rise_ps = now_ps();
      core_up = 1;
      if (all) begin
        seq_rst_n_level = 1;
        hresetn_level = 1;
        seq_rise_ps = core_rise_ps;
        host_rise_ps = core_rise_ps;
      end
    endtask

    // CASE: capture mode. core_clk, seq_clk and hclk stand still, so the bus answers and the core registers are
    // reached only if every domain runs on scan_clk.
    task case_capture_mode();
      int arm_steps[3] = '{1, 2, 4};
      int cut = 0;
      ahb_result_t result;
      bit [31:0] pending;
      bit [31:0] status;
      seq_driver_on = 0;
      seq_valid = 0;
      seq_word = 0;
      clocks_held = 1;
      #30.0;
      test_mode_level = 1;
      scan_en_level = 0;
      capture_mode = 1;
      fifo_unknown = 1;
      scan_running = 1;
      capture_reset(1, RESET_NS);

      // hclk registers
      scan_access(0, A_ID, 32'h0, result);
      if (result.aborted || result.error || result.data !== 32'h4143_0104 || result.address_waits != 0)
        fail($sformatf("capture mode: ID read in the first cycle after the resets %s with %08h after %0d cycles in its address phase",
                       choose(result.aborted, "did not end", choose(result.error, "ended ERROR", "ended OKAY")), result.data,
                       result.address_waits));
      scan_read_expect(delay_address(2), 32'h0, "LOOP_DELAY_2 after hresetn");
      scan_write_ok(delay_address(2), 32'hFFFF_FF5A, "LOOP_DELAY_2");
      scan_read_expect(delay_address(2), 32'h15A, "LOOP_DELAY_2");
      scan_write_ok(scale_address(1, 3), 32'h1234_BEEF, "SCALE_1_3");
      scan_read_expect(scale_address(1, 3), 32'h0000_BEEF, "SCALE_1_3");

      // core registers through the core handshake
      scan_read_expect(A_STATUS, 32'h0, "STATUS");
      scan_write_ok(A_DROP, 32'hFFFF_FFFF, "DROP_COUNT");
      scan_read_expect(A_DROP, 32'h0, "DROP_COUNT after a write");
      scan_read_expect(18'h00024, 32'h0, "CAPTURE_COUNT_1");

      // COMMIT applies the shadows and COMMIT_STATUS returns to 0
      scan_write_ok(A_COMMIT, $urandom, "COMMIT");
      pending = 1;
      result.aborted = 0;
      for (int poll = 0; poll < 40 && pending != 0 && !result.aborted; poll++) begin
        scan_access(0, A_COMMIT_STATUS, 32'h0, result);
        pending = result.error ? 32'h1 : result.data;
      end
      if (pending !== 32'h0) fail($sformatf("capture mode: COMMIT_STATUS reads %08h, the commit did not complete", pending));
      scan_read_expect(A_STATUS, 32'h0, "STATUS after a commit with CHANNEL_ENABLE 0");

      // two-cycle ERROR for a write to ID and for a fill of a channel that is not running
      scan_access(1, A_ID, 32'h0, result);
      if (result.aborted || !result.error) fail("capture mode: write to ID did not end ERROR");
      scan_access(1, A_FILL, 32'h1, result);
      if (result.aborted || !result.error) fail("capture mode: FILL of a stopped channel did not end ERROR");

      // core reset alone with a CAPTURE_ARM write in flight at its fall: a STATUS read during it ends with ERROR, and
      // after it no capture is active, whether the write acted before the reset or not at all
      foreach (arm_steps[k]) begin
        ahb_result_t during;
        fork
          begin
            scan_access(1, A_ARM, 32'hF, result);
            wait (!core_up);
            repeat (4) @(posedge scan_clk);
            scan_access(0, A_STATUS, 32'h0, during);
          end
          begin
            repeat (arm_steps[k]) @(posedge scan_clk);
            capture_reset(0, 10.0 * RESET_NS);
          end
        join
        if (result.error) cut++;
        if (during.aborted || !during.error)
          fail($sformatf("capture mode: STATUS read during a core reset %s", choose(during.aborted, "did not end", "ended OKAY")));
        repeat (2) @(posedge scan_clk);
        scan_read_expect(A_STATUS, 32'h0, $sformatf("STATUS after a core reset %0d scan_clk cycles into a CAPTURE_ARM write",
                                                    arm_steps[k]));
      end

      // back to func with the clocks running and every domain reset
      scan_running = 0;
      #80.0;
      test_mode_level = 0;
      capture_mode = 0;
      #5.0;
      clocks_held = 0;
      reset_pulse(1, 1, 1, RESET_NS);
      seq_driver_on = 1;
      hcycles(4);
      read_expect(A_ID, 32'h4143_0104, "ID after capture mode");
      read_expect(delay_address(2), 32'h0, "LOOP_DELAY_2 after capture mode");
      read_status(status);
      if (status !== 32'h0) fail($sformatf("STATUS %08h after capture mode", status));
      $display("CASE capture mode: registers, commit and core handshake on scan_clk alone; %0d of 3 CAPTURE_ARM writes cut short by a core reset; then back to func",
               cut);
    endtask

    // CASE: COMMIT whose address phase is at the first rising edge of hclk after core_rst_n falls, with the fall
    // swept over the hclk cycle before that edge. The core is in reset from the fall, so every such COMMIT must end
    // with ERROR, leave COMMIT_STATUS clear and start no channel, although the shadows enable all four.
    task case_commit_after_core_reset();
      int refused = 0;
      int steps = 0;
      for (int offset = 1000; offset <= 18000; offset += 1000) begin
        ahb_result_t result;
        bit [31:0] status;
        longint edge_ps;
        longint address_ps;
        hcycles(4);
        @(posedge hclk);
        edge_ps = now_ps();
        address_ps = edge_ps + 2 * HCLK_HALF_PS;
        fork
          ahb_write(A_COMMIT, $urandom, result);
          begin
            #(real'(offset) / 1000.0);
            reset_pulse(1, 0, 0, RESET_NS);
          end
        join
        steps++;
        if (core_fall_ps <= edge_ps || core_fall_ps > address_ps - RESET_SETTLE_PS || result.address_waits != 0)
          fail($sformatf("COMMIT after a core reset: the reset fell %0d ps after an hclk edge and the address phase waited %0d cycles, not within the cycle before it",
                         core_fall_ps - edge_ps, result.address_waits));
        else if (result.aborted || !result.error)
          fail($sformatf("COMMIT with its address phase %0d ps after core_rst_n fell %s", address_ps - core_fall_ps,
                         choose(result.aborted, "did not end", "ended OKAY")));
        else refused++;
        hcycles(8);
        read_expect(A_COMMIT_STATUS, 32'h0, "COMMIT_STATUS after a COMMIT refused in a core reset");
        hcycles(40);
        read_status(status);
        if (status[3:0] !== 4'h0)
          fail($sformatf("STATUS %08h: a COMMIT refused %0d ps after core_rst_n fell was applied", status, address_ps - core_fall_ps));
      end
      $display("CASE COMMIT in the first hclk cycle after core_rst_n falls: %0d of %0d ended with ERROR and applied nothing",
               refused, steps);
    endtask

    // Whether a copy of the model refuses one corrected word made from the entry it holds, or from unity where it
    // holds none
    function bit model_flags_undefined(int c, output string text);
      channel_model probe;
      int amplitude = 16'h2345;
      int phase = 16'h1357;
      bit [31:0] entry = UNITY_ENTRY;
      text = "";
      if (models[c].size() == 0) begin
        text = "no model";
        return 0;
      end
      probe = models[c][0].clone();
      probe.alive = 1;
      probe.failure = "";
      probe.pending.delete();
      probe.held_valid[1] = 0;
      if (probe.count[1][amplitude >> 7] > 0) entry = probe.value[1][amplitude >> 7][0];
      probe.word_sent(1, amplitude, phase, cyc - 4 * FRAME);
      probe.dds_word(1, predistort(amplitude, entry, phase), cyc);
      text = probe.failure;
      return !probe.alive;
    endfunction

    // TEST: RESETS ACROSS CLOCK CROSSINGS

    task test_reset_sweep();
      bit [31:0] status;
      bit [31:0] first_entry;
      bit [31:0] second_entry;
      power_up(0);
      for (int c = 0; c < CHANNELS; c++) begin
        set_channel(c, 3, 4'h0, 16'h3000, 2, 2);
        adc_mode[c] = 0;
      end
      shadow_enable = 4'h3;
      save_shadows();
      bring_up(4'h3);

      // core reset in each cycle of a commit handshake
      for (int k = -10; k <= 22; k++) begin
        bit accepted;
        longint low, high;
        fork
          begin
            if (k < 0) cycles(-k);
            commit(accepted, low, high);
          end
          begin
            if (k >= 0) begin
              wait_address(A_COMMIT);
              repeat (k) @(negedge core_clk);
            end else @(negedge core_clk);
            #0.7;
            reset_pulse(1, 0, 0, RESET_NS);
          end
        join
        hcycles(30);
        read_status(status);
        if (status[3:0] !== 4'h0) fail($sformatf("core reset %0d cycles into a commit: running %04b after it", k, status[3:0]));
        start_channels(4'h3);
      end
      refill(4'h3);

      // seq_rst_n in each cycle of a FIFO transfer
      push_word(0, 0, 20000, fresh_phase(0, 0));
      cycles(4 * FRAME);
      for (int k = 0; k <= 10; k++) begin
        int prior = words_accepted;
        int phase;
        push_word(0, 0, int'($urandom_range(32767, 1)), fresh_phase(0, 0));
        while (words_accepted == prior) @(posedge seq_clk);
        repeat (k) @(negedge seq_clk);
        #0.4;
        reset_pulse(0, 1, 0, RESET_NS);
        cycles(3 * FRAME);
        phase = fresh_phase(0, 0);
        push_word(0, 0, int'($urandom_range(32767, 1)), phase);
        cycles(4 * FRAME);
        if (models[0].size() > 0 && models[0][0].held_phase[0] != phase)
          fail($sformatf("seq_rst_n %0d cycles after a word: the next word never came out", k));
      end

      // core reset in each cycle of a FIFO transfer
      for (int k = 0; k <= 10; k++) begin
        int prior = words_accepted;
        int phase;
        push_word(0, 0, int'($urandom_range(32767, 1)), fresh_phase(0, 0));
        while (words_accepted == prior) @(posedge seq_clk);
        repeat (k) @(negedge core_clk);
        #0.7;
        reset_pulse(1, 0, 0, RESET_NS);
        start_channels(4'h3);
        refill(4'h3);
        phase = fresh_phase(0, 0);
        push_word(0, 0, int'($urandom_range(32767, 1)), phase);
        cycles(4 * FRAME);
        if (models[0].size() > 0 && models[0][0].held_phase[0] != phase)
          fail($sformatf("core reset %0d cycles after a word: the next word never came out", k));
      end

      // hresetn in each cycle of a table read: the next read gets its own answer
      first_entry = 32'h1111_0000 | $urandom_range(65535, 0);
      second_entry = 32'h2222_0000 | $urandom_range(65535, 0);
      table_write_ok(0, 1, 10, first_entry);
      table_write_ok(0, 1, 20, second_entry);
      for (int k = 0; k <= 10; k++) begin
        fork
          begin
            ahb_result_t result;
            ahb_read(table_address(0, 1, 10), result);
          end
          begin
            wait_address(table_address(0, 1, 10));
            repeat (k) @(negedge hclk);
            #0.3;
            reset_pulse(0, 0, 1, RESET_NS);
          end
        join
        hcycles(4);
        read_expect(table_address(0, 1, 20), second_entry, "table read after hresetn cut the one before");
      end
      restore_shadows(4'h3);

      // core reset in each cycle of a table write; the tables are undefined after it whatever the write's answer
      for (int k = 0; k <= 12; k++) begin
        bit [31:0] entry = $urandom;
        ahb_result_t result;
        fork
          ahb_write(table_address(0, 2, 30), entry, result);
          begin
            wait_address(table_address(0, 2, 30));
            repeat (k) @(negedge core_clk);
            #0.7;
            reset_pulse(1, 0, 0, RESET_NS);
          end
        join
        start_channels(4'h3);
        begin
          bit [31:0] data;
          table_read_ok(0, 2, 30, data);
        end
      end
      refill(4'h3);

      case_commit_hresetn();
      case_table_write_hresetn();
      case_fifo_pointers();
    endtask

    // CASE: hresetn falling in 1 ns steps across a commit handshake. The commit stops channel 1 and turns on the LMS
    // of channel 0 tone 0, and either the whole new set or the old set must remain.
    task case_commit_hresetn();
      int kept = 0;
      int applied = 0;
      int other = 0;
      int last_step;
      real span;
      set_open_loop(0, 300.0, 0);
      push_word(0, 0, 16'h4023, fresh_phase(0, 0));
      cycles(4 * FRAME);

      // length of an undisturbed handshake, from a write that waits behind the commit
      begin
        ahb_result_t result;
        ahb_result_t later;
        real start;
        prepare_commit();
        fork
          begin
            ahb_write(A_COMMIT, $urandom, result);
            ahb_write(A_ENABLE, 32'(shadow_enable), later);
          end
          begin
            wait_address(A_COMMIT);
            start = $realtime;
          end
        join
        commits++;
        apply_commit(result.start, later.finish);
        span = $realtime - start;
      end
      last_step = int'(span) + 60;

      for (int k = 1; k <= last_step; k++) begin
        ahb_result_t result;
        bit [31:0] running;
        bit [31:0] probe;
        bit [31:0] moved;
        bit lms_on;
        longint fall_cycle;
        restore_shadows(4'h3);
        if (active_enable != 4'h3 || active_lms[0] != 4'h0) wait_after_commit(4'h3 & ~active_enable);
        shadow_enable = 4'h1;
        shadow_lms[0] = 4'h1;
        write_ok(lms_address(0), 32'h1);
        write_ok(A_ENABLE, 32'h1);
        prepare_commit();
        foreach (models[1][i]) models[1][i].stop_begin(cyc);
        fork
          ahb_write(A_COMMIT, $urandom, result);
          begin
            wait_address(A_COMMIT);
            #(real'(k));
            fall_cycle = cyc;
            reset_pulse(0, 0, 1, RESET_NS);
          end
        join
        hcycles(40);
        read_status(running);
        probe = {16'($urandom_range(50000, 20000)), 16'($urandom)};
        table_write_ok(0, 0, 128, probe);
        cycles(5 * FRAME);
        table_read_ok(0, 0, 128, moved);
        lms_on = moved != probe;
        if (running[3:0] == 4'h3 && !lms_on) begin
          kept++;
          commit_in_flight = 0;
          withdraw_settings();
          foreach (models[1][i]) models[1][i].stop_low = -1;
        end else if (running[3:0] == 4'h1 && lms_on) begin
          applied++;
          commits++;
          apply_commit(result.start, fall_cycle + 8);
        end else begin
          other++;
          fail($sformatf("hresetn %0d ns after the commit address phase: running %04b and the LMS of channel 0 tone 0 %s, neither the old set (0011, off) nor the new one (0001, on)",
                         k, running[3:0], choose(lms_on, "on", "off")));
          commit_in_flight = 0;
          withdraw_settings();
          for (int c = 0; c < 2; c++)
            if (!running[c] && chan_active[c]) begin
              foreach (models[c][i]) models[c][i].stop_end(cyc);
              chan_active[c] = 0;
              aom[c].clear();
            end else if (running[c]) foreach (models[c][i]) models[c][i].stop_low = -1;
          active_enable = running[3:0];
          active_lms[0] = 4'hF;
        end
      end
      restore_shadows(4'h3);
      if (active_enable != 4'h3 || active_lms[0] != 4'h0) wait_after_commit(4'h3 & ~active_enable);
      $display("CASE hresetn across a commit handshake: falls 1 to %0d ns after the commit address phase (handshake about %0.0f ns): %0d kept the old set, %0d applied the whole new set, %0d gave another set",
               last_step, span, kept, applied, other);
      if (kept == 0 || applied == 0) fail("the hresetn sweep did not reach both sides of the commit");
    endtask

    // CASE: hresetn while a host table write waits for the table port behind a fill
    task case_table_write_hresetn();
      int steps[7] = '{3, 4, 5, 8, 16, 32, 64};
      int landed = 0;
      int kept = 0;
      foreach (steps[n]) begin
        bit accepted;
        longint low, high;
        bit [31:0] entry = {16'h1100 + 16'(n), 16'($urandom)};
        bit [31:0] data;
        bit [31:0] corner;
        ahb_result_t result;
        ahb_result_t other;
        fill_window(4'h1, accepted, low, high);
        if (!accepted) fail("FILL ended ERROR");
        fork
          ahb_write(table_address(0, 1, 77), entry, result);
          begin
            wait_address(table_address(0, 1, 77));
            repeat (steps[n]) @(posedge hclk);
            #(0.5 + 18.0 * real'($urandom_range(1000, 0)) / 1000.0);
            reset_pulse(0, 0, 1, RESET_NS);
            // the first transfer after the release moves the bus address and write data
            ahb_write(delay_address(3), 32'h1A5, other);
          end
        join
        wait_fill(4'h1);
        hcycles(10);
        foreach (models[0][i]) models[0][i].host_write(1, 77, entry, result.start, cyc);
        table_read_ok(0, 1, 77, data);
        table_read_ok(0, 0, 0, corner);
        if (data === entry) landed++;
        else fail($sformatf("hresetn %0d hclk cycles into a table write waiting behind a fill: the entry reads %08h, not the written %08h",
                            steps[n], data, entry));
        if (corner === UNITY_ENTRY) kept++;
        else fail($sformatf("hresetn %0d hclk cycles into a table write waiting behind a fill: bin 0 of tone 0 reads %08h after the fill",
                            steps[n], corner));
      end
      restore_shadows(4'h3);
      $display("CASE hresetn while a table write waits behind a fill: %0d of 7 writes landed with their own address and data, bin 0 of tone 0 kept the fill value in %0d of 7",
               landed, kept);
    endtask

    // CASE: seq_rst_n alone, at the shortest length, with both FIFO pointers at 9. The words went to channels that
    // were then restarted, so a stale word shows on dds.
    task case_fifo_pointers();
      int clean = 0;
      for (int round = 0; round < 4; round++) begin
        int seen[2];
        int prior;
        int phase;
        longint sent;
        bit [31:0] drops;
        @(negedge seq_clk);
        #(0.3 + real'(round) * 2.1);
        reset_pulse(0, 1, 0, RESET_NS);
        cycles(4 * FRAME);
        write_ok(A_DROP, 32'h0);
        for (int i = 0; i < 9; i++) begin
          prior = words_accepted;
          if (i < 8) push_word(0, i % TONES, int'($urandom_range(32767, 1)), fresh_phase(0, i % TONES));
          else push_word(1, 2, int'($urandom_range(32767, 1)), fresh_phase(1, 2));
          while (words_accepted == prior) @(negedge core_clk);
          cycles(FRAME + 8);
        end
        cycles(3 * FRAME);
        stop_channels(4'h3);
        hcycles(60);
        start_channels(4'h3);
        cycles(2 * FRAME);
        seen[0] = dds_count[0];
        seen[1] = dds_count[1];
        @(negedge seq_clk);
        #(0.2 + real'(round) * 1.7);
        reset_pulse(0, 1, 0, RESET_NS);
        cycles(10 * FRAME);
        read_ok(A_DROP, drops);
        if (dds_count[0] == seen[0] && dds_count[1] == seen[1] && drops == 0) clean++;
        else fail($sformatf("seq_rst_n with both FIFO pointers at 9: %0d words on channel 0, %0d on channel 1 and %0d drops, none sent",
                            dds_count[0] - seen[0], dds_count[1] - seen[1], drops));
        phase = fresh_phase(1, 2);
        sent = cyc;
        push_word(1, 2, int'($urandom_range(32767, 1)), phase);
        cycles(6 * FRAME);
        if (last_new_cycle[1][2] < sent) fail("after seq_rst_n the next word never came out");
      end
      $display("CASE seq_rst_n with both FIFO pointers at 9: no stale word and no drop in %0d of 4 rounds", clean);
    endtask

    // TEST: STOP AND RESTART OF A CONVERGED CHANNEL

    // Gain and correction of an entry less those of a reference, the correction taken modulo one turn
    function void entry_change(bit [31:0] entry, bit [31:0] reference, output int gain, output int correction);
      gain = int'(entry[31:16]) - int'(reference[31:16]);
      correction = ((int'(entry[15:0]) - int'(reference[15:0]) + 32768) & 16'hFFFF) - 32768;
    endfunction

    // Largest amplitude error and imaginary part of channel 0's tone 0 windows ending from low to high
    function void worst_windows(longint low, longint high, output longint error, output longint imaginary, output int count);
      error = 0;
      imaginary = 0;
      count = 0;
      if (models[0].size() == 0) return;
      foreach (models[0][0].residuals[i]) begin
        residual_t entry = models[0][0].residuals[i];
        if (entry.tone == 0 && entry.last >= low && entry.last <= high) begin
          if (entry.error > error) error = entry.error;
          if (-entry.error > error) error = -entry.error;
          if (entry.imaginary > imaginary) imaginary = entry.imaginary;
          if (-entry.imaginary > imaginary) imaginary = -entry.imaginary;
          count++;
        end
      end
    endfunction

    task test_restart();
      int amplitude = 24000;
      int bin = amplitude >> 7;
      real target = real'((longint'(amplitude) * CLOSED_LOOP_SCALE) >> 15);
      real bound;
      bit [31:0] converged;
      bit [31:0] settled;
      bit [31:0] restarted;
      int drift_gain, drift_correction;
      int gain_change, correction_change;
      longint settle_cycle;
      longint restart_cycle;
      longint error_before, imaginary_before, error_after, imaginary_after;
      int windows_before, windows_after;
      power_up(0);
      set_channel(0, 40, 4'h1, CLOSED_LOOP_SCALE, 2, 3);
      shadow_frequency[0][0] = TEN_MHZ;
      set_closed_loop(0, 40, 1000.0, 20000.0, 2);
      shadow_enable = 4'h1;
      bring_up(4'h1);
      stream_all(0, 4'h1);
      stream_pattern[0][0] = 4;
      stream_amplitude[0][0] = amplitude;
      stream_depth = 24;
      streaming = 1;
      cycles(200 * FRAME);
      table_read_ok(0, 0, bin, converged);
      settle_cycle = cyc;
      cycles(16 * FRAME);
      table_read_ok(0, 0, bin, settled);
      entry_change(settled, converged, drift_gain, drift_correction);
      worst_windows(settle_cycle, cyc, error_before, imaginary_before, windows_before);

      // eight frames stopped, then the same tables against the same beat
      stop_channels(4'h1);
      hcycles(40);
      cycles(8 * FRAME);
      start_channels(4'h1);
      restart_cycle = cyc;
      cycles(24 * FRAME);
      table_read_ok(0, 0, bin, restarted);
      entry_change(restarted, settled, gain_change, correction_change);
      worst_windows(restart_cycle, cyc, error_after, imaginary_after, windows_after);
      $display("CASE stop and restart at a 10 MHz offset: entry %08h when converged (%0d, %0d over the last 16 frames), %08h 24 frames after the restart (gain %0d, correction %0d, bounds 2%% and 256); worst error and imaginary part %0d, %0d over %0d windows before the stop and %0d, %0d over %0d after the restart, for a target of %0.0f",
               settled, drift_gain, drift_correction, restarted, gain_change, correction_change, error_before, imaginary_before,
               windows_before, error_after, imaginary_after, windows_after, target);
      // At this offset a window holds 2.06 beat periods, so the image at twice the offset leaks about 3% into
      // every window and the converged entry wanders with it. A phase lost in the stop would be far larger.
      bound = 1.5 * real'(error_before > imaginary_before ? error_before : imaginary_before) + 40.0;
      if (correction_change > 256 || correction_change < -256)
        fail($sformatf("the LMS turned the correction by %0d after the restart", correction_change));
      if (gain_change > int'(0.02 * real'(settled[31:16])) || gain_change < -int'(0.02 * real'(settled[31:16])))
        fail($sformatf("the LMS moved the gain by %0d after the restart", gain_change));
      if (windows_before == 0 || windows_after == 0) fail("no window to judge before the stop or after the restart");
      else if (real'(imaginary_after) > bound || real'(error_after) > bound)
        fail($sformatf("windows after the restart are off by up to %0d, more than half again the converged loop's %0d",
                       imaginary_after > error_after ? imaginary_after : error_after,
                       imaginary_before > error_before ? imaginary_before : error_before));
      arm(4'h1);
      wait_capture(4'h1, 800);
      capture_and_check(0);
      drain_words();
    endtask

    // TEST: FILL BESIDE TRAFFIC

    // Stream pattern 6 uses eight bins per tone, none shared between channels or tones
    function int pattern_bin(int c, int t, int k);
      return 32 + 24 * (k % 8) + 4 * t + c;
    endfunction

    function bit [31:0] away_from_unity();
      return {16'($urandom_range(60000, 9000)), 16'($urandom_range(65535, 1))};
    endfunction

    task test_fill_traffic();
      bit [31:0] written[CHANNELS][TONES][8];
      bit [31:0] held_entry[TONES];
      int held_amplitude[TONES];
      int held_phase[TONES];
      bit [31:0] offsets = 0;
      int untouched = 0;
      int before_fill = 0;
      int after_fill = 0;
      int sweeps = 0;
      int filling_words = 0;
      longint fill_low, fill_high;
      longint anchor;
      power_up(0);
      for (int c = 0; c < 2; c++) begin
        set_channel(c, 6 + c, 4'h0, 16'h3000, 2, 2);
        adc_mode[c] = 0;
      end
      shadow_enable = 4'h3;
      bring_up(4'h3);
      for (int c = 0; c < 2; c++)
        for (int t = 0; t < TONES; t++)
          for (int k = 0; k < 8; k++) begin
            written[c][t][k] = away_from_unity();
            table_write_ok(c, t, pattern_bin(c, t, k), written[c][t][k]);
          end

      // CASE: channel 1 fills while channel 0 takes a new word every frame on every tone
      stream_all(6, 4'h3);
      stream_depth = 40;
      streaming = 1;
      cycles(16 * FRAME);
      watch(0);
      begin
        bit accepted;
        fill_window(4'h2, accepted, fill_low, fill_high);
        if (!accepted) fail("FILL ended ERROR");
        wait_fill(4'h2);
      end
      cycles(12 * FRAME);
      watch_on = 0;
      streaming = 0;
      drain_words();
      foreach (sent_log[1][i])
        if (sent_log[1][i].accepted >= fill_high && sent_log[1][i].accepted < fill_low + BINS) filling_words++;
      for (int t = 0; t < TONES; t++)
        for (int k = 0; k < 8; k++) begin
          bit [31:0] data;
          table_read_ok(0, t, pattern_bin(0, t, k), data);
          if (data === written[0][t][k]) untouched++;
        end
      $display("CASE fill of channel 1 beside traffic on channel 0: %0d words for channel 1 taken while it filled; %0d words on channel 0, %0d of them new, longest gap between new words of a tone %0d cycles; %0d of 32 entries of channel 0 unchanged",
               filling_words, watch_words, watch_new, watch_gap_max, untouched);
      if (filling_words < 2 * TONES) fail("too few words for channel 1 arrived during its fill to replace held words");
      if (watch_words == 0 || watch_new != watch_words || watch_gap_max != FRAME)
        fail("channel 0's words did not keep flowing, one new word a frame per tone, while channel 1 filled");
      if (untouched != 32) fail("the fill of channel 1 changed tables of channel 0");

      // CASE: FILL writes at every offset of a frame, against one held word per tone of channel 1 and a new word per
      // tone and frame of channel 0. Every other bin of channel 0's words holds its own entry, so that a word read
      // in the fill's first cycle would show the entry of the word before it.
      stream_all(6, 4'h1);
      streaming = 1;
      for (int t = 0; t < TONES; t++) begin
        held_amplitude[t] = (pattern_bin(1, t, 0) << 7) | 5;
        held_phase[t] = fresh_phase(1, t);
        push_word(1, t, held_amplitude[t], held_phase[t]);
      end
      cycles(4 * FRAME);
      // 661 hclk periods are 2049 core cycles, so each FILL write starts one frame offset later than the one before
      for (int k = 0; k < 48 && offsets != 32'hFFFF_FFFF; k++) begin
        bit accepted;
        longint low, high;
        for (int t = 0; t < TONES; t++) begin
          held_entry[t] = away_from_unity();
          table_write_ok(1, t, pattern_bin(1, t, 0), held_entry[t]);
          for (int j = 0; j < 8; j += 2) table_write_ok(0, t, pattern_bin(0, t, j), away_from_unity());
        end
        cycles(2 * FRAME);
        if (k == 0) anchor = hcyc;
        else if (hcyc > anchor + 661 * k) fail("the FILL sweep fell behind its 661 hclk steps");
        while (hcyc < anchor + 661 * k) @(negedge hclk);
        watch(1);
        fill_window(4'h3, accepted, low, high);
        if (!accepted) fail("FILL ended ERROR");
        offsets[frame_count(low)] = 1;
        wait_fill(4'h3);
        cycles(3 * FRAME);
        watch_on = 0;
        sweeps++;
        foreach (log_cycle[i]) begin
          longint release_cycle = log_cycle[i] - latency_seen;
          int t = log_tone[i];
          bit [31:0] old_word = predistort(held_amplitude[t], held_entry[t], held_phase[t]);
          bit [31:0] new_word = predistort(held_amplitude[t], UNITY_ENTRY, held_phase[t]);
          if (release_cycle >= high && release_cycle < low + BINS)
            fail($sformatf("fill at frame offset %0d: tone %0d released in cycle %0d, while the fill ran", frame_count(low), t, release_cycle));
          else if (release_cycle < low + BINS && log_word[i] === old_word) before_fill++;
          else if (release_cycle >= low + BINS && log_word[i] === new_word) after_fill++;
          else
            fail($sformatf("fill at frame offset %0d: tone %0d released in cycle %0d (FILL write %0d to %0d) gave %08h, pre-fill %08h, filled %08h",
                           frame_count(low), t, release_cycle, low, high, log_word[i], old_word, new_word));
        end
      end
      streaming = 0;
      drain_words();
      $display("CASE FILL against the release slots: %0d fills began at %0d of 32 frame offsets; %0d words corrected with the pre-fill entry, %0d with the filled one after the fill, none released during a fill",
               sweeps, $countones(offsets), before_fill, after_fill);
      if (offsets != 32'hFFFF_FFFF) fail($sformatf("FILL writes began at only %0d of the 32 frame offsets", $countones(offsets)));
    endtask

    task wait_after_commit(bit [3:0] mask);
      bit accepted;
      longint low, high;
      commit(accepted, low, high);
      if (!accepted) fail("COMMIT ended ERROR");
      else wait_running(mask, low);
    endtask

  endclass

  bench env = new();

  // WATCHDOG

  initial begin
    give_up = 0;
    wait (give_up);
    env.finish_bench();
  end

  // CLOCKS

  // Each functional clock keeps its phase while held low, so its edges stay where the reset timing expects them
  bit core_phase = 0;
  bit seq_phase = 0;
  bit hclk_phase = 0;

  initial begin
    core_period = 6.4516;
    void'($value$plusargs("period_ns=%f", core_period));
    core_half_ps = longint'(core_period * 500.0);
    core_clk = 0;
    forever begin
      #(real'(core_half_ps) / 1000.0);
      core_phase = ~core_phase;
      core_clk = core_phase && !clocks_held;
    end
  end

  initial begin
    seq_clk = 0;
    #(real'(SEQ_START_PS) / 1000.0);
    forever begin
      #(real'(SEQ_HALF_PS) / 1000.0);
      seq_phase = ~seq_phase;
      seq_clk = seq_phase && !clocks_held;
    end
  end

  initial begin
    hclk = 0;
    #(real'(HCLK_START_PS) / 1000.0);
    forever begin
      #(real'(HCLK_HALF_PS) / 1000.0);
      hclk_phase = ~hclk_phase;
      hclk = hclk_phase && !clocks_held;
    end
  end

  initial begin
    scan_clk = 0;
    forever begin
      #20.0;
      if (scan_running) scan_clk = ~scan_clk;
      else scan_clk = 0;
    end
  end

  always @(posedge core_clk) cyc++;
  always @(posedge hclk) hcyc++;

  // PINS

  // Class code sets only the levels and this module process drives the pins, because the simulator never
  // re-evaluates a gate whose inputs only class code writes. With a gate between core_rst_n and a reset pin, as in
  // the sign-off mutant model, that flop took an asynchronous reset only at its next clock edge.
  initial forever begin
    core_rst_n = core_rst_n_level;
    seq_rst_n = seq_rst_n_level;
    hresetn = hresetn_level;
    test_mode = test_mode_level;
    scan_en = scan_en_level;
    @(core_rst_n_level or seq_rst_n_level or hresetn_level or test_mode_level or scan_en_level);
  end

  initial begin
    #(WATCHDOG_NS);
    env.fail("watchdog: the run did not end");
    env.finish_bench();
  end

  // AHB-LITE DRIVER

  initial begin
    ahb_request = 0;
    ahb_done = 0;
    forever begin
      ahb_result_t result;
      bit taken;
      bit ended;
      wait (ahb_request);
      ahb_request = 0;
      result.data = 0;
      result.error = 0;
      result.aborted = 0;
      result.start = 0;
      result.finish = 0;
      result.waits = 0;
      result.address_waits = 0;
      @(negedge hclk);
      hsel = 1;
      htrans = request_trans;
      hwrite = request_write;
      hsize = request_size;
      haddr = request_address;
      taken = 0;
      while (!taken && !result.aborted) begin
        @(posedge hclk);
        taken = !env.host_in_reset(env.now_ps()) && hreadyout;
        if (!taken) result.address_waits++;
        if (result.address_waits > AHB_PATIENCE) begin
          env.fail($sformatf("AHB: hreadyout stayed low before the transfer to %05h", request_address));
          result.aborted = 1;
        end
      end
      result.start = cyc;
      @(negedge hclk);
      hsel = 0;
      htrans = 2'b00;
      hwrite = 0;
      haddr = 0;
      hsize = 3'd2;
      hwdata = request_write ? request_data : 32'h0;
      ended = 0;
      while (!ended && !result.aborted) begin
        @(posedge hclk);
        if (env.host_in_reset(env.now_ps())) result.aborted = 1;
        else if (hreadyout) ended = 1;
        else begin
          result.waits++;
          if (result.waits > AHB_PATIENCE) begin
            env.fail($sformatf("AHB: %s of %05h hung", request_write ? "write" : "read", request_address));
            result.aborted = 1;
          end
        end
      end
      result.finish = cyc;
      result.data = hrdata;
      result.error = hresp;
      ahb_answer = result;
      ahb_done = 1;
    end
  end

  // Bus monitor: hrdata is zero except in the cycle that ends an OKAY read, ERROR takes two cycles, and hreadyout
  // is high during hresetn. The response registers reset synchronously, so an edge shows what the previous edge
  // did. Each edge's bus is therefore taken into the monitor one edge later, judged by hresetn as it stood at that
  // edge, which an hresetn change in the same time step as the sampling edge cannot alter.
  always @(posedge hclk) begin
    bit reset_before;
    reset_before = env.host_in_reset(env.now_ps() - 2 * HCLK_HALF_PS);
    monitor_error_first = !reset_before && monitor_data_phase && bus_hresp === 1'b1 && bus_hreadyout === 1'b0;
    if (reset_before) begin
      monitor_data_phase = 0;
      monitor_error_first = 0;
    end else if (bus_hreadyout === 1'b1) begin
      monitor_data_phase = bus_hsel && bus_htrans[1];
      monitor_read = !bus_hwrite;
    end
    if (judged && !random_pins) begin
      if (reset_before) begin
        if (hreadyout !== 1'b1) env.fail("hreadyout is not high during hresetn");
      end else begin
        if (!(monitor_data_phase && monitor_read && hreadyout === 1'b1 && hresp === 1'b0) && hrdata !== 32'h0)
          env.fail($sformatf("hrdata is %08h outside an OKAY read", hrdata));
        if (!monitor_data_phase && hresp !== 1'b0) env.fail("hresp is high with no transfer");
        if (monitor_error_first && !(hresp === 1'b1 && hreadyout === 1'b1))
          env.fail("the ERROR response did not take its second cycle");
        if (monitor_data_phase && hresp === 1'b1 && hreadyout === 1'b1 && !monitor_error_first)
          env.fail("ERROR ended without its first cycle");
      end
    end
    bus_hsel = hsel;
    bus_htrans = htrans;
    bus_hwrite = hwrite;
    bus_hreadyout = hreadyout;
    bus_hresp = hresp;
  end

  // CAPTURE MODE

  // Capture mode clocks the slave from scan_clk, so this driver runs a transfer as the one above does, on scan_clk
  initial begin
    scan_request = 0;
    scan_done = 0;
    forever begin
      ahb_result_t result;
      bit taken;
      bit ended;
      wait (scan_request);
      scan_request = 0;
      result.data = 0;
      result.error = 0;
      result.aborted = 0;
      result.start = 0;
      result.finish = 0;
      result.waits = 0;
      result.address_waits = 0;
      @(negedge scan_clk);
      hsel = 1;
      htrans = request_trans;
      hwrite = request_write;
      hsize = request_size;
      haddr = request_address;
      taken = 0;
      while (!taken && !result.aborted) begin
        @(posedge scan_clk);
        taken = !env.host_in_reset(env.now_ps()) && hreadyout;
        if (!taken) result.address_waits++;
        if (result.address_waits > AHB_PATIENCE) begin
          env.fail($sformatf("AHB on scan_clk: hreadyout stayed low before the transfer to %05h", request_address));
          result.aborted = 1;
        end
      end
      @(negedge scan_clk);
      hsel = 0;
      htrans = 2'b00;
      hwrite = 0;
      haddr = 0;
      hsize = 3'd2;
      hwdata = request_write ? request_data : 32'h0;
      ended = 0;
      while (!ended && !result.aborted) begin
        @(posedge scan_clk);
        if (env.host_in_reset(env.now_ps())) result.aborted = 1;
        else if (hreadyout) ended = 1;
        else begin
          result.waits++;
          if (result.waits > AHB_PATIENCE) begin
            env.fail($sformatf("AHB on scan_clk: %s of %05h hung", env.choose(request_write, "write", "read"), request_address));
            result.aborted = 1;
          end
        end
      end
      result.data = hrdata;
      result.error = hresp;
      scan_answer = result;
      scan_done = 1;
    end
  end

  // The bus monitor above, on scan_clk, with hrdata and hresp also zero during hresetn
  always @(posedge scan_clk) begin
    bit reset_before;
    if (capture_mode) begin
      reset_before = env.host_in_reset(env.now_ps() - SCAN_PERIOD_PS);
      scan_error_first = !reset_before && scan_data_phase && scan_bus_hresp === 1'b1 && scan_bus_hreadyout === 1'b0;
      if (reset_before) begin
        scan_data_phase = 0;
        scan_error_first = 0;
      end else if (scan_bus_hreadyout === 1'b1) begin
        scan_data_phase = scan_bus_hsel && scan_bus_htrans[1];
        scan_read = !scan_bus_hwrite;
      end
      if (reset_before) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0)
          env.fail($sformatf("capture mode: hreadyout %b, hresp %b, hrdata %08h during hresetn", hreadyout, hresp, hrdata));
      end else begin
        if (!(scan_data_phase && scan_read && hreadyout === 1'b1 && hresp === 1'b0) && hrdata !== 32'h0)
          env.fail($sformatf("capture mode: hrdata is %08h outside an OKAY read", hrdata));
        if (!scan_data_phase && hresp !== 1'b0) env.fail("capture mode: hresp is high with no transfer");
        if (scan_error_first && !(hresp === 1'b1 && hreadyout === 1'b1))
          env.fail("capture mode: the ERROR response did not take its second cycle");
        if (scan_data_phase && hresp === 1'b1 && hreadyout === 1'b1 && !scan_error_first)
          env.fail("capture mode: ERROR ended without its first cycle");
      end
    end
    scan_bus_hsel = hsel;
    scan_bus_htrans = htrans;
    scan_bus_hwrite = hwrite;
    scan_bus_hreadyout = hreadyout;
    scan_bus_hresp = hresp;
  end

  // No channel runs, so the dds outputs stay zero
  always @(negedge scan_clk) begin
    if (capture_mode && (dds_valid !== 4'h0 || dds_tone !== 12'h0 || dds_word !== 128'h0))
      env.fail($sformatf("capture mode: dds_valid %04b, dds_tone %03h, dds_word %032h", dds_valid, dds_tone, dds_word));
  end

  // SEQUENCER PORT

  // A word is taken as the FIFO sees it at the edge. A FIFO reset is judged by when the bench drove its port, so
  // one that falls in the same time step as the edge is left to the next edge.
  always @(posedge seq_clk) begin
    if (seq_driver_on && seq_valid && seq_ready === 1'b1 && seq_queue.size() > 0)
      env.word_taken(seq_queue.pop_front(), cyc);
    if (judged && !random_pins && env.fifo_in_reset(env.now_ps()) && seq_ready !== 1'b0)
      env.fail("seq_ready is not low while a side of the FIFO is in reset");
  end

  always @(negedge seq_clk) begin
    if (seq_driver_on) begin
      if (streaming && seq_queue.size() < stream_depth) env.push_stream_frame();
      if (seq_queue.size() > 0) begin
        seq_valid = 1;
        seq_word = seq_queue[0];
      end else begin
        seq_valid = 0;
        seq_word = 0;
      end
    end
  end

  // CORE CYCLE: DDS WORDS, MODEL, ADC SAMPLES

  // Variables of an always block keep their first value unless assigned, so none is set where declared. A core
  // reset that falls in the time step of this edge is left to the next edge.
  always @(negedge core_clk) begin
    longint m;
    m = cyc;
    if (judged && !random_pins && !env.core_reset_unsettled(env.now_ps())) begin
      for (int c = 0; c < CHANNELS; c++) begin
        bit valid;
        bit [2:0] tone;
        bit [31:0] word;
        valid = dds_valid[c];
        tone = dds_tone[3 * c +: 3];
        word = dds_word[32 * c +: 32];
        if ($isunknown(dds_valid[c])) begin
          $display("ERROR cycle %0d: dds_valid[%0d] is unknown", m, c);
          errors++;
        end else if (!valid) begin
          if (tone != 0 || word != 0) begin
            $display("ERROR cycle %0d: channel %0d not valid but dds_tone %0d, dds_word %08h", m, c, tone, word);
            errors++;
          end
        end else begin
          env.handle_dds(c, int'(tone), word, m);
        end
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      int x;
      case (adc_mode[c])
        1: x = aom[c].sample(m);
        default: x = 0;
      endcase
      if (!random_pins) adc_sample[12 * c +: 12] = 12'(x);
      if (!chan_failed[c]) foreach (models[c][i]) models[c][i].sample(m, x);
    end
    if (random_pins) adc_sample = {$urandom, $urandom};
  end

  // OUTPUTS AFTER A RESET

  // Once the FIFO is out of reset, seq_ready stays high until 16 words have been taken, whatever the core does
  always @(posedge seq_clk) begin
    bit in_reset;
    in_reset = env.fifo_in_reset(env.now_ps());
    if (judged && !random_pins && !fifo_unknown && !env.fifo_leaving_reset(env.now_ps()) && fifo_words < FIFO_DEPTH &&
        seq_ready !== 1'b1)
      env.fail($sformatf("seq_ready is low after %0d words since the FIFO left reset", fifo_words));
    if (in_reset) begin
      fifo_words = 0;
      fifo_unknown = 0;
    end else if (seq_valid && seq_ready === 1'b1) begin
      fifo_words++;
      if (commit_since_reset && seq_word[33:31] < TONES) tone_heard[seq_word[35:34]][seq_word[33:31]] = 1;
    end
  end

  // No channel runs from a core reset until a commit, and a word for a stopped channel is dropped, so a tone stays
  // silent until a word for it is taken after the first commit
  always @(negedge core_clk) begin
    if (judged && !random_pins && !env.core_reset_unsettled(env.now_ps()))
      for (int c = 0; c < CHANNELS; c++) begin
        bit [2:0] tone;
        tone = dds_tone[3 * c +: 3];
        if (dds_valid[c] === 1'b1 && tone < TONES && !tone_heard[c][tone])
          env.fail($sformatf("channel %0d tone %0d has a dds word, %08h, with no word for it taken since the core reset",
                             c, tone, dds_word[32 * c +: 32]));
      end
  end

  // The response registers clear at the first hclk edge in hresetn, so from the next edge on no data and no ERROR
  always @(posedge hclk) begin
    if (judged && !random_pins && env.host_in_reset(env.now_ps() - 2 * HCLK_HALF_PS) && (hrdata !== 32'h0 || hresp !== 1'b0))
      env.fail($sformatf("hrdata %08h and hresp %b during hresetn", hrdata, hresp));
    if (hsel && htrans[1] && hwrite && haddr == A_COMMIT) commit_since_reset = 1;
  end

  // MAIN

  initial begin
    errors = 0;
    notes = 0;
    cyc = 0;
    hcyc = 0;
    judged = 0;
    frame_origin = 0;
    core_up = 0;
    core_reset_cycle = -1;
    latency_seen = -1;
    scan_running = 0;
    random_pins = 1;
    random_hready = 1;
    seq_driver_on = 0;
    words_accepted = 0;
    last_accept_cycle = 0;
    streaming = 0;
    stream_depth = 32;
    stream_low = 1;
    stream_high = 32767;
    measuring = 0;
    word_gap_max = 0;
    new_word_gap_max = 0;
    new_words = 0;
    update_gap_max = 0;
    monitor_data_phase = 0;
    monitor_read = 0;
    monitor_error_first = 0;
    bus_hsel = 0;
    bus_htrans = 0;
    bus_hwrite = 0;
    bus_hreadyout = 1;
    bus_hresp = 0;
    core_fall_ps = 0;
    core_rise_ps = -1;
    seq_fall_ps = 0;
    seq_rise_ps = -1;
    host_fall_ps = 0;
    host_rise_ps = -1;
    ahb_busy = 0;
    commits = 0;
    commit_in_flight = 0;
    watch_on = 0;
    watch_channel = 0;
    capture_lasts.delete();
    seq_queue.delete();
    fifo_words = 0;
    fifo_unknown = 1;
    commit_since_reset = 0;
    clocks_held = 0;
    capture_mode = 0;
    scan_data_phase = 0;
    scan_read = 0;
    scan_error_first = 0;
    scan_bus_hsel = 0;
    scan_bus_htrans = 0;
    scan_bus_hwrite = 0;
    scan_bus_hreadyout = 1;
    scan_bus_hresp = 0;
    core_rst_n_level = 0;
    seq_rst_n_level = 0;
    hresetn_level = 0;
    env.idle_pins();
    init_sine_table();
    for (int c = 0; c < CHANNELS; c++) begin
      aom[c] = new();
      chan_active[c] = 0;
      chan_failed[c] = 0;
      adc_mode[c] = 0;
      dds_count[c] = 0;
      tables_ready[c] = 0;
      arm_low[c] = 0;
      arm_high[c] = 0;
      models[c].delete();
      for (int t = 0; t < TONES; t++) begin
        last_phase[c][t] = -1;
        stream_pattern[c][t] = 0;
        stream_index[c][t] = 0;
        stream_phase[c][t] = 0;
        stream_amplitude[c][t] = 0;
        last_word_cycle[c][t] = -1;
        last_new_cycle[c][t] = -1;
        last_word_value[c][t] = 0;
      end
    end
    env.host_down();
    env.core_down();
    env.save_shadows();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("test %s, core clock period %0.4f ns", test_name, core_period);
    case (test_name)
      "workload": env.test_workload();
      "latency": env.test_latency();
      "gain": env.test_gain();
      "closed_loop": env.test_closed_loop();
      "table": env.test_table();
      "capture": env.test_capture();
      "commit": env.test_commit();
      "stop_start": env.test_stop_start();
      "resets": env.test_resets();
      "reset_sweep": env.test_reset_sweep();
      "restart": env.test_restart();
      "fill_traffic": env.test_fill_traffic();
      default: env.fail($sformatf("no test named %s", test_name));
    endcase
    env.finish_bench();
  end

endmodule
