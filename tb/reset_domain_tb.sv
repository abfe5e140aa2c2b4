`timescale 1ns/1ps

module reset_domain_tb;

  // clock edges in ps
  localparam longint CORE_HALF_PS = 3226;
  localparam longint SEQ_START_PS = 1300;
  localparam longint SEQ_HALF_PS = 5000;
  localparam longint HCLK_START_PS = 2700;
  localparam longint HCLK_HALF_PS = 10000;
  localparam longint CLEAR_PS = 300;            // reset changes keep this far from rising edges
  localparam longint CORE_PERIOD_PS = 2 * CORE_HALF_PS;

  localparam int FRAME = 32;
  localparam int PATIENCE = 400;                // hclk cycles before a transfer counts as hung
  localparam int SHOWN_MISSES = 400;

  localparam bit [17:0] A_ENABLE = 18'h00004;
  localparam bit [17:0] A_COMMIT = 18'h00008;
  localparam bit [17:0] A_STATUS = 18'h00010;
  localparam bit [17:0] A_FILL = 18'h00014;
  localparam bit [31:0] UNITY = 32'h8000_0000;

  // core access sweep
  localparam longint SWEEP_FIRST_PS = 0;
  localparam longint SWEEP_LAST_PS = 160000;
  localparam longint SWEEP_STEP_PS = 2000;
  localparam longint CORE_HOLD_PS = 150000;
  localparam bit [17:0] A_STOPPED_ENTRY = 18'h14000;   // channel 1, tone 0, bin 0
  localparam bit [17:0] A_FILLED_ENTRY = 18'h10014;    // channel 0, tone 0, bin 5

  // sequencer reset sweep
  localparam int SEQ_OFFSETS = 16;
  localparam int SEQ_PASSES = 4;
  localparam longint SEQ_HOLD_PS = 120000;
  localparam int STREAM_CHANNELS = 2;
  localparam int STREAM_TONES = 4;
  localparam int ROUND_SEQ_CYCLES = 21;         // a little longer than a frame
  localparam int ROUNDS_AFTER_RESET = 6;
  localparam int DRAIN_FRAMES = 12;
  localparam int READY_LIMIT = 64;

  // PORTS

  logic         core_clk = 0;
  logic         core_rst_n = 0;
  logic         scan_clk = 0;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [7:0]   scan_in = 0;
  wire  [7:0]   scan_out;
  logic [47:0]  adc_sample = 0;
  wire  [3:0]   dds_valid;
  wire  [11:0]  dds_tone;
  wire  [127:0] dds_word;
  logic         seq_clk = 0;
  logic         seq_rst_n = 0;
  logic         seq_valid = 0;
  wire          seq_ready;
  logic [35:0]  seq_word = 0;
  logic         hclk = 0;
  logic         hresetn = 0;
  logic         hsel = 0;
  logic [1:0]   htrans = 0;
  logic         hwrite = 0;
  logic [2:0]   hsize = 3'd2;
  logic [17:0]  haddr = 0;
  logic [31:0]  hwdata = 0;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;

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
    .hready     (hreadyout),
    .haddr      (haddr),
    .hwdata     (hwdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata)
  );

  // CLOCKS

  initial forever #(CORE_HALF_PS / 1000.0) core_clk = ~core_clk;

  initial begin
    #(SEQ_START_PS / 1000.0);
    forever begin
      seq_clk = 1;
      #(SEQ_HALF_PS / 1000.0);
      seq_clk = 0;
      #(SEQ_HALF_PS / 1000.0);
    end
  end

  initial begin
    #(HCLK_START_PS / 1000.0);
    forever begin
      hclk = 1;
      #(HCLK_HALF_PS / 1000.0);
      hclk = 0;
      #(HCLK_HALF_PS / 1000.0);
    end
  end

  // BENCH STATE

  int     errors = 0;
  int     shown = 0;
  longint cycle = 0;                            // rising core edges so far
  longint core_edge_ps = -1;

  always @(posedge core_clk) begin
    cycle++;
    core_edge_ps = now_ps();
  end

  // $realtime is scaled through a variable, since a cast of the scaled call can come out wrong
  function automatic longint now_ps();
    real now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic wait_until(longint t);
    longint now = now_ps();
    if (t > now) #((t - now) / 1000.0);
  endtask

  function automatic void fail(string text);
    errors++;
    if (shown < SHOWN_MISSES) $display("ERROR %0.3f ns: %s", $realtime, text);
    else if (shown == SHOWN_MISSES) $display("ERROR further misses are counted but not shown");
    shown++;
  endfunction

  function automatic longint edge_distance(longint t, longint first, longint period);
    longint phase = (t - first) % period;
    if (phase < 0) phase += period;
    return phase < period - phase ? phase : period - phase;
  endfunction

  function automatic longint core_distance(longint t);
    return edge_distance(t, CORE_HALF_PS, CORE_PERIOD_PS);
  endfunction

  function automatic bit other_clear(longint t);
    return edge_distance(t, SEQ_START_PS, 2 * SEQ_HALF_PS) >= CLEAR_PS &&
           edge_distance(t, HCLK_START_PS, 2 * HCLK_HALF_PS) >= CLEAR_PS;
  endfunction

  // first time at or after t that keeps clear of every rising edge
  function automatic longint clear_time(longint t);
    while (core_distance(t) < CLEAR_PS || !other_clear(t)) t += 100;
    return t;
  endfunction

  // AHB-LITE MASTER
  // Every bus signal changes at a falling edge of hclk, where hreadyout of the cycle is also read

  typedef struct {
    bit        error;
    bit        hung;
    bit [31:0] data;
    longint    address_ps;                      // rising edge that took the address phase
  } answer_t;

  task automatic address_phase(bit write, bit [17:0] address, output longint address_ps);
    @(negedge hclk);
    while (hreadyout !== 1'b1) @(negedge hclk);
    hsel = 1;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    haddr = address;
    address_ps = now_ps() + HCLK_HALF_PS;
  endtask

  task automatic data_phase(bit [31:0] data, inout answer_t answer);
    int waits = 0;
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    hwdata = data;
    while (hreadyout !== 1'b1 && waits < PATIENCE) begin
      @(negedge hclk);
      waits++;
    end
    answer.hung = waits >= PATIENCE;
    answer.error = hresp === 1'b1;
    answer.data = hrdata;
    if (!answer.hung && $isunknown({hresp, hrdata}))
      fail($sformatf("transfer to %05h answered %h, hresp %b", haddr, hrdata, hresp));
  endtask

  task automatic access(bit write, bit [17:0] address, bit [31:0] data, output answer_t answer);
    answer = '{default: 0};
    address_phase(write, address, answer.address_ps);
    data_phase(data, answer);
  endtask

  task automatic write_ok(bit [17:0] address, bit [31:0] data);
    answer_t answer;
    access(1, address, data, answer);
    if (answer.hung || answer.error)
      fail($sformatf("write of %08h to %05h ended %s", data, address, answer.hung ? "hung" : "ERROR"));
  endtask

  task automatic read_ok(bit [17:0] address, output bit [31:0] data);
    answer_t answer;
    access(0, address, 0, answer);
    if (answer.hung || answer.error) fail($sformatf("read of %05h ended %s", address, answer.hung ? "hung" : "ERROR"));
    data = answer.data;
  endtask

  // RESETS

  task automatic power_up();
    wait_until(clear_time(200000));
    core_rst_n = 1;
    seq_rst_n = 1;
    @(posedge hclk);
    #1.0;
    hresetn = 1;
    #200;
  endtask

  // Commit writes end with ERROR until the slave sees the core out of reset, so a refused one is tried again
  task automatic commit();
    answer_t answer;
    int tries = 0;
    do begin
      repeat (4) @(negedge hclk);
      access(1, A_COMMIT, 1, answer);
      tries++;
    end while ((answer.error || answer.hung) && tries < 8);
    if (answer.error || answer.hung) fail("COMMIT is still refused long after the core reset");
  endtask

  // CHANNEL_ENABLE is a shadow and outlives a core reset, so a commit starts the channels again
  task automatic start_and_fill(bit [3:0] channels);
    bit [31:0] status;
    int polls = 0;
    commit();
    do begin
      read_ok(A_STATUS, status);
      polls++;
    end while (status[3:0] !== channels && polls < 60);
    if (status[3:0] !== channels) fail($sformatf("channels %04b never ran, STATUS %08h", channels, status));
    write_ok(A_FILL, 32'(channels));
    polls = 0;
    do begin
      read_ok(A_STATUS, status);
      polls++;
    end while (status[7:4] !== 4'h0 && polls < 80);
    if (status[7:4] !== 4'h0) fail($sformatf("fill of %04b never ended, STATUS %08h", channels, status));
  endtask

  // TEST: CORE RESET DURING A CORE ACCESS

  localparam int STOPPED_READ = 0;
  localparam int FILLED_READ = 1;
  localparam int STATUS_READ = 2;
  localparam int STOPPED_FILL = 3;

  int access_trials[4];
  int access_misses[4];

  function automatic string access_name(int kind);
    case (kind)
      STOPPED_READ: return "table read of stopped channel 1 (14000)";
      FILLED_READ:  return "table read of a filled bin of running channel 0 (10014)";
      STATUS_READ:  return "STATUS read";
      STOPPED_FILL: return "FILL write of stopped channel 1";
      default:      return "no access";
    endcase
  endfunction

  // access and the one answer that may end it OKAY
  task automatic access_setup(int kind, bit [31:0] status, output bit write, output bit [17:0] address,
                              output bit [31:0] data, output bit okay_allowed, output bit [31:0] okay_data);
    write = 0;
    data = 0;
    okay_allowed = 0;
    okay_data = 0;
    case (kind)
      STOPPED_READ: address = A_STOPPED_ENTRY;
      FILLED_READ: begin
        address = A_FILLED_ENTRY;
        okay_allowed = 1;
        okay_data = UNITY;
      end
      STATUS_READ: begin
        address = A_STATUS;
        okay_allowed = 1;
        okay_data = status;
      end
      STOPPED_FILL: begin
        write = 1;
        address = A_FILL;
        data = 32'h2;
      end
    endcase
  endtask

  function automatic bit answer_allowed(answer_t answer, bit write, bit okay_allowed, bit [31:0] okay_data);
    if (answer.hung) return 0;
    if (answer.error) return 1;
    return okay_allowed && (write || answer.data === okay_data);
  endfunction

  function automatic string answer_text(answer_t answer, bit write);
    if (answer.hung) return "hung";
    if (answer.error) return "ERROR";
    return write ? "OKAY" : $sformatf("OKAY %08h", answer.data);
  endfunction

  // channel 0 running and filled, 1 to 3 stopped
  task automatic starting_state(output bit [31:0] status);
    bit [31:0] entry;
    start_and_fill(4'h1);
    read_ok(A_FILLED_ENTRY, entry);
    if (entry !== UNITY) fail($sformatf("filled bin reads %08h before the trial", entry));
    read_ok(A_STATUS, status);
    if (status !== 32'h1) fail($sformatf("STATUS reads %08h before the trial", status));
  endtask

  task automatic access_trial(int kind, longint offset_ps, inout bit [31:0] status);
    bit        write;
    bit [17:0] address;
    bit [31:0] data;
    bit        okay_allowed;
    bit [31:0] okay_data;
    answer_t   answer;
    longint    fall_ps;
    longint    rise_ps;

    access_setup(kind, status, write, address, data, okay_allowed, okay_data);
    answer = '{default: 0};
    address_phase(write, address, answer.address_ps);
    fall_ps = clear_time(answer.address_ps + offset_ps);
    rise_ps = clear_time(fall_ps + CORE_HOLD_PS);
    fork
      begin
        wait_until(fall_ps);
        core_rst_n = 0;
        wait_until(rise_ps);
        core_rst_n = 1;
      end
      data_phase(data, answer);
    join

    access_trials[kind]++;
    if (!answer_allowed(answer, write, okay_allowed, okay_data)) begin
      access_misses[kind]++;
      fail($sformatf("MISS offset %0.1f ns: %s ended %s", real'(fall_ps - answer.address_ps) / 1000.0,
                     access_name(kind), answer_text(answer, write)));
    end
    starting_state(status);
  endtask

  task automatic test_core_reset();
    bit [31:0] status;
    int        trials = 0;
    int        misses = 0;

    power_up();
    write_ok(A_ENABLE, 32'h1);
    starting_state(status);

    // each access without a reset first
    for (int kind = 0; kind < 4; kind++) begin
      bit        write;
      bit [17:0] address;
      bit [31:0] data;
      bit        okay_allowed;
      bit [31:0] okay_data;
      answer_t   answer;
      access_setup(kind, status, write, address, data, okay_allowed, okay_data);
      access(write, address, data, answer);
      if (answer.hung || answer.error != !okay_allowed || (okay_allowed && !write && answer.data !== okay_data))
        fail($sformatf("without a reset, %s ended %s", access_name(kind), answer_text(answer, write)));
    end

    for (int kind = 0; kind < 4; kind++)
      for (longint offset = SWEEP_FIRST_PS; offset <= SWEEP_LAST_PS; offset += SWEEP_STEP_PS)
        access_trial(kind, offset, status);

    for (int kind = 0; kind < 4; kind++) begin
      $display("%s: %0d trials, %0d misses", access_name(kind), access_trials[kind], access_misses[kind]);
      trials += access_trials[kind];
      misses += access_misses[kind];
    end
    $display("FIGURE core_reset_trials %0d", trials);
    $display("FIGURE core_reset_misses %0d", misses);
  endtask

  // SEQUENCER PORT

  typedef struct {
    bit [35:0] word;
    longint    taken_ps;
  } taken_t;

  bit [35:0] seq_queue[$];
  bit        offered[bit [35:0]];
  bit        word_taken;
  taken_t    taken[STREAM_CHANNELS][STREAM_TONES][$];
  int        seen[STREAM_CHANNELS][STREAM_TONES];          // index of the word last at the DDS output
  longint    last_dds_cycle[STREAM_CHANNELS][STREAM_TONES];
  longint    seq_fall_ps = -1;
  int        words_since_reset = 0;
  bit        ready_back = 1;                  // seq_ready has risen since the last reset
  bit        streaming = 0;
  int        serial = 1;
  int        dds_words = 0;
  bit        stream_checks = 0;

  always @(posedge seq_clk) begin
    if (seq_valid === 1'b1 && seq_ready === 1'b1) begin
      automatic int c = int'(seq_word[35:34]);
      automatic int t = int'(seq_word[33:31]);
      if (c < STREAM_CHANNELS && t < STREAM_TONES) taken[c][t].push_back('{seq_word, now_ps()});
      words_since_reset++;
      word_taken = 1;
    end
    if (stream_checks && ready_back && seq_rst_n === 1'b1 && seq_ready !== 1'b1 && words_since_reset < 16)
      fail($sformatf("seq_ready low with only %0d words taken since the sequencer reset", words_since_reset));
  end

  always @(negedge seq_clk) begin
    if (word_taken) begin
      seq_valid = 0;
      word_taken = 0;
    end
    if (!seq_valid && seq_queue.size() > 0) begin
      seq_word = seq_queue.pop_front();
      seq_valid = 1;
      offered[seq_word] = 1;
    end
    if (stream_checks && seq_rst_n === 1'b0 && seq_ready !== 1'b0) fail("seq_ready high during the sequencer reset");
  end

  function automatic bit [35:0] envelope(int c, int t, int a, int p);
    return {2'(c), 3'(t), 15'(a), 16'(p)};
  endfunction

  // Every word is unique, so the word at a DDS output names the one that was sent
  function automatic void push_round(bit doubled);
    for (int c = 0; c < STREAM_CHANNELS; c++)
      for (int t = 0; t < STREAM_TONES; t++)
        repeat (doubled && c == 0 && t == 0 ? 2 : 1) begin
          seq_queue.push_back(envelope(c, t, serial & 16'h7FFF, (serial * 37) & 16'hFFFF));
          serial++;
        end
  endfunction

  initial forever begin
    repeat (ROUND_SEQ_CYCLES) @(negedge seq_clk);
    if (streaming) push_round(0);
  end

  // DDS OUTPUTS
  // Tables hold unity and LMS is off, so a corrected word carries the sent amplitude and phase unchanged

  function automatic void dds_word_seen(int c, int t, bit [31:0] word);
    int found = -1;
    if (word[31] !== 1'b0) begin
      fail($sformatf("channel %0d tone %0d: corrected word %08h was never sent", c, t, word));
      return;
    end
    if (seen[c][t] >= 0 && taken[c][t][seen[c][t]].word[30:0] == word[30:0]) return;
    for (int i = seen[c][t] + 1; i < taken[c][t].size(); i++)
      if (taken[c][t][i].word[30:0] == word[30:0]) begin
        found = i;
        break;
      end
    if (found < 0) begin
      bit earlier = 0;
      for (int i = 0; i <= seen[c][t]; i++) earlier |= taken[c][t][i].word[30:0] == word[30:0];
      fail($sformatf("channel %0d tone %0d: corrected word %08h %s", c, t, word,
                     earlier ? "came back out of order" :
                     offered.exists({2'(c), 3'(t), word[30:0]}) ? "was offered but not taken at the port" :
                     "was never sent"));
      return;
    end
    for (int i = seen[c][t] + 1; i < found; i++)
      if (taken[c][t][i].taken_ps > seq_fall_ps)
        fail($sformatf("channel %0d tone %0d: word %09h, taken at %0.1f ns, was passed over", c, t,
                       taken[c][t][i].word, real'(taken[c][t][i].taken_ps) / 1000.0));
    seen[c][t] = found;
  endfunction

  always @(negedge core_clk) begin
    if (stream_checks) begin
      for (int c = 0; c < 4; c++) begin
        if (dds_valid[c] !== 1'b1) continue;
        if (c >= STREAM_CHANNELS) begin
          fail($sformatf("stopped channel %0d gave a corrected word", c));
          continue;
        end
        begin
          automatic int t = int'(dds_tone[3 * c +: 3]);
          if (t >= STREAM_TONES) begin
            fail($sformatf("channel %0d gave a word of tone %0d", c, t));
            continue;
          end
          dds_words++;
          if (last_dds_cycle[c][t] >= 0 && cycle - last_dds_cycle[c][t] != FRAME)
            fail($sformatf("channel %0d tone %0d: corrected words %0d cycles apart", c, t,
                           cycle - last_dds_cycle[c][t]));
          last_dds_cycle[c][t] = cycle;
          dds_word_seen(c, t, dds_word[32 * c +: 32]);
        end
      end
    end
  end

  // FIFO HEAD MONITOR
  // The dispatcher samples these at rising core edges, so they may change only in the time step of one

  int head_changes = 0;
  int head_misses = 0;
  bit head_watch = 0;

  always @(dut.u_seq_fifo.head_valid or dut.u_seq_fifo.head_word) begin
    if (head_watch) begin
      head_changes++;
      if (now_ps() != core_edge_ps) begin
        head_misses++;
        fail($sformatf("FIFO head changed between core edges (valid %b, word %09h), %0.3f ns after the last one",
                       dut.u_seq_fifo.head_valid, dut.u_seq_fifo.head_word, real'(now_ps() - core_edge_ps) / 1000.0));
      end
    end
  end

  // TEST: SEQUENCER RESET DURING TRAFFIC

  int ready_delay_max = 0;
  int head_covered = 0;

  // delivery of the words taken since the reset
  task automatic drain_and_check();
    streaming = 0;
    while (seq_queue.size() > 0 || seq_valid) @(negedge seq_clk);
    repeat (DRAIN_FRAMES * FRAME) @(negedge core_clk);
    for (int c = 0; c < STREAM_CHANNELS; c++)
      for (int t = 0; t < STREAM_TONES; t++)
        for (int i = seen[c][t] + 1; i < taken[c][t].size(); i++)
          if (taken[c][t][i].taken_ps > seq_fall_ps)
            fail($sformatf("channel %0d tone %0d: word %09h, taken at %0.1f ns after the reset, never came out", c, t,
                           taken[c][t][i].word, real'(taken[c][t][i].taken_ps) / 1000.0));
    streaming = 1;
  endtask

  task automatic seq_trial(int index, longint offset_ps);
    longint edge_ps;
    longint fall_ps;
    longint rise_ps;
    int     delay = 0;
    int     waiting = 0;
    bit     head_at_fall;

    // a second word for channel 0 tone 0 waits at the head until the first has been released
    repeat (2) @(negedge seq_clk);
    push_round(1);
    do begin
      @(negedge core_clk);
      waiting = dut.u_seq_fifo.head_valid === 1'b1 ? waiting + 1 : 0;
    end while (waiting < 3);
    @(posedge core_clk);
    edge_ps = now_ps();

    // keep the fall between core edges and clear of the other clocks
    fall_ps = edge_ps + offset_ps;
    for (int step = 0; step < 20 && !(other_clear(fall_ps) && core_distance(fall_ps) >= 100); step++)
      fall_ps = edge_ps + offset_ps + ((step % 2) ? -1 : 1) * 100 * (step / 2 + 1);
    if (!other_clear(fall_ps) || core_distance(fall_ps) < 100) fail("no clear point for the sequencer reset");
    wait_until(fall_ps);
    head_at_fall = dut.u_seq_fifo.head_valid === 1'b1;
    head_covered += head_at_fall;
    seq_rst_n = 0;
    seq_fall_ps = now_ps();
    ready_back = 0;
    rise_ps = clear_time(fall_ps + SEQ_HOLD_PS);
    wait_until(rise_ps);
    seq_rst_n = 1;
    words_since_reset = 0;

    // rising seq_clk edges from the release until seq_ready is seen high
    do begin
      @(posedge seq_clk);
      delay++;
      @(negedge seq_clk);
    end while (seq_ready !== 1'b1 && delay < READY_LIMIT);
    ready_back = 1;
    if (seq_ready !== 1'b1) fail($sformatf("seq_ready still low %0d seq_clk cycles after the reset", delay));
    if (delay > ready_delay_max) ready_delay_max = delay;
    $display("trial %2d: seq_rst_n fell %0.2f ns after a core edge%s, seq_ready back after %0d seq_clk cycles", index,
             real'(fall_ps - edge_ps) / 1000.0, head_at_fall ? " with a word at the FIFO head" : "", delay);

    repeat (ROUNDS_AFTER_RESET * ROUND_SEQ_CYCLES) @(negedge seq_clk);
    drain_and_check();
  endtask

  task automatic test_seq_reset();
    int trial = 0;

    foreach (seen[c, t]) begin
      seen[c][t] = -1;
      last_dds_cycle[c][t] = -1;
    end
    power_up();
    write_ok(A_ENABLE, 32'h3);
    start_and_fill(4'h3);

    stream_checks = 1;
    head_watch = 1;
    streaming = 1;
    repeat (4 * ROUND_SEQ_CYCLES) @(negedge seq_clk);
    for (int pass = 0; pass < SEQ_PASSES; pass++)
      for (int k = 0; k < SEQ_OFFSETS; k++) begin
        longint offset_ps = ((2 * k + 1) * CORE_PERIOD_PS) / (2 * SEQ_OFFSETS) + pass * 97;
        seq_trial(trial, offset_ps);
        trial++;
      end
    streaming = 0;
    drain_and_check();

    $display("%0d trials, %0d with a word at the FIFO head when the reset fell", trial, head_covered);
    $display("%0d changes of the FIFO head, %0d between core edges", head_changes, head_misses);
    $display("%0d corrected words checked", dds_words);
    if (head_covered == 0) fail("no trial found a word at the FIFO head when the reset fell");
    if (dds_words == 0) fail("no corrected word came out");
    $display("FIGURE seq_ready_release_cycles %0d", ready_delay_max);
    $display("FIGURE seq_head_changes_off_edge %0d", head_misses);
  endtask

  // RUN

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "core_reset";
    case (test)
      "core_reset": test_core_reset();
      "seq_reset":  test_seq_reset();
      default:      fail($sformatf("no test named %s", test));
    endcase
    $display("%s: %0d errors", test, errors);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $error("%s failed", test);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    fail("watchdog: the test did not end");
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
