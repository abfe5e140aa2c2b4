`timescale 1ns/1fs

module bounds_tb;

  localparam real CORE_HALF = 3.2258;
  localparam real SEQ_HALF = 5.0;
  localparam real HCLK_HALF = 10.0;

  // BOUNDS
  localparam int STOP_RUNNING_BOUND = 1;        // after the new active set
  localparam int STOP_RELEASE_BOUND = 0;
  localparam int STOP_DRAIN_BOUND = 57;         // past LOOP_DELAY, after running falls
  localparam int STOP_FILL_BOUND = 6;           // after the fill ends
  localparam int LMS_WRITE_BOUND = 18;          // after the window's last sample
  localparam int CAPTURE_BOUND = 17;
  localparam int ERROR_WAIT_BOUND = 0;
  localparam int CORE_WAIT_BOUND = 7;
  localparam int FILL_BOUND = 260;              // after the FILL request in core
  localparam int READY_BOUND = 4;               // seq_clk cycles

  localparam real STALL_NS = 200000.0;          // no progress, so hung
  localparam int SHOWN_ERRORS = 40;

  localparam bit [17:0] A_ID = 18'h00000;
  localparam bit [17:0] A_ENABLE = 18'h00004;
  localparam bit [17:0] A_COMMIT = 18'h00008;
  localparam bit [17:0] A_COMMIT_STATUS = 18'h0000C;
  localparam bit [17:0] A_STATUS = 18'h00010;
  localparam bit [17:0] A_FILL = 18'h00014;
  localparam bit [17:0] A_ARM = 18'h00018;
  localparam bit [17:0] A_DROP = 18'h0001C;
  localparam bit [17:0] A_COUNT = 18'h00020;
  localparam bit [17:0] A_TABLE = 18'h10000;
  localparam bit [17:0] A_CAPTURE = 18'h20000;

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

  // RUN STATE
  string   test;
  int      iterations;
  int      seed;
  int      errors = 0;
  realtime progress_time = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= SHOWN_ERRORS) $display("ERROR %0.3f ns: %s", $realtime, text);
    else if (errors == SHOWN_ERRORS + 1) $display("ERROR further errors are counted but not shown");
  endfunction

  function automatic void progress();
    progress_time = $realtime;
  endfunction

  // worst value against the bound
  function automatic void judge(string name, longint worst, longint bound, int samples, int least);
    if (samples > 0) $display("FIGURE %s %0d", name, worst);
    else $display("FIGURE %s none", name);
    $display("%s: %0d samples, bound %0d", name, samples, bound);
    if (samples < least) fail($sformatf("%s measured %0d times, fewer than the %0d needed", name, samples, least));
    else if (worst > bound) fail($sformatf("%s worst %0d exceeds the bound of %0d", name, worst, bound));
  endfunction

  task automatic finish_run();
    $display("%s: %0d errors", test, errors);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $error("%s failed", test);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // RANDOM NUMBERS
  // xorshift from +seed, so that a run repeats whatever the simulator's own seed
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return low + random_next() % (high - low + 1);
  endfunction

  function automatic real pick_ns(real low, real high);
    return low + (high - low) * (random_next() % 100000) / 100000.0;
  endfunction

  // CLOCKS
  // start offsets from the seed
  real core_offset;
  real seq_offset;
  real hclk_offset;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    void'(random_next());
    void'(random_next());
    core_offset = pick_ns(0.0, 2.0 * CORE_HALF);
    seq_offset = pick_ns(0.0, 2.0 * SEQ_HALF);
    hclk_offset = pick_ns(0.0, 2.0 * HCLK_HALF);
  end

  initial begin
    #0.001;
    #(core_offset);
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    #0.001;
    #(seq_offset);
    forever #(SEQ_HALF) seq_clk = ~seq_clk;
  end

  initial begin
    #0.001;
    #(hclk_offset);
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // CORE CYCLES
  // After rising edge n the cycle is n; monitors sample at the falling edge
  longint cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  task automatic wait_core(int n);
    repeat (n) @(posedge core_clk);
  endtask

  // random ADC samples
  always @(posedge core_clk) begin
    #0.5;
    adc_sample = {random_next(), random_next()};
  end

  // AHB-LITE MASTER
  // pipelined, sampled at the rising edge and driven 1 ns after
  typedef struct {
    bit        write;
    bit [2:0]  size;
    bit [17:0] address;
    bit [31:0] data;
    int        id;
  } transfer_t;

  typedef struct {
    bit        done;
    bit        aborted;
    bit        error;
    bit [31:0] data;
    int        waits;                           // data-phase cycles with hreadyout low and hresp low
    int        error_cycles;                    // data-phase cycles with hreadyout low and hresp high
    bit        back_to_back;                    // address taken at the edge that ended a data phase
  } answer_t;

  transfer_t bus_queue[$];
  answer_t   answers[int];
  int        bus_pushed = 0;
  bit        bus_gap = 1;                       // an idle cycle between transfers
  bit        address_valid = 0;
  bit        data_valid = 0;
  transfer_t address_phase;
  transfer_t data_phase;

  always @(posedge hclk) begin
    bit          ready;
    bit          response;
    logic [31:0] read_data;
    bit          ended;

    ready = hreadyout === 1'b1;
    response = hresp === 1'b1;
    read_data = hrdata;
    ended = 0;
    if (!hresetn) begin
      if (data_valid) answers[data_phase.id].aborted = 1;
      if (data_valid) answers[data_phase.id].done = 1;
      if (address_valid) answers[address_phase.id].aborted = 1;
      if (address_valid) answers[address_phase.id].done = 1;
      data_valid = 0;
      address_valid = 0;
    end else if (ready) begin
      if (data_valid) begin
        answers[data_phase.id].error = response;
        answers[data_phase.id].data = read_data;
        answers[data_phase.id].done = 1;
        data_valid = 0;
        ended = 1;
      end
      if (address_valid) begin
        data_phase = address_phase;
        data_valid = 1;
        address_valid = 0;
        answers[data_phase.id].back_to_back = ended;
      end
    end else if (data_valid) begin
      if (response) answers[data_phase.id].error_cycles++;
      else answers[data_phase.id].waits++;
    end

    #1;
    hwdata = data_valid ? data_phase.data : 32'hDEAD_BEEF;
    if (!address_valid && bus_queue.size() > 0 && hresetn && (!bus_gap || !data_valid)) begin
      address_phase = bus_queue.pop_front();
      address_valid = 1;
    end
    if (address_valid) begin
      hsel = 1;
      htrans = 2'b10;
      hwrite = address_phase.write;
      haddr = address_phase.address;
      hsize = address_phase.size;
    end else begin
      hsel = 0;
      htrans = 2'b00;
      hwrite = 0;
      haddr = 18'h3FFFF;
      hsize = 3'd2;
    end
  end

  function automatic int bus_push(bit write, bit [17:0] address, bit [31:0] data, bit [2:0] size = 3'd2);
    transfer_t transfer;
    transfer.write = write;
    transfer.size = size;
    transfer.address = address;
    transfer.data = data;
    transfer.id = bus_pushed++;
    answers[transfer.id] = '{default: 0};
    bus_queue.push_back(transfer);
    return transfer.id;
  endfunction

  task automatic bus_wait(int id);
    while (!answers[id].done) @(posedge hclk);
  endtask

  task automatic access(bit write, bit [17:0] address, bit [31:0] data, output answer_t answer);
    int id = bus_push(write, address, data);
    bus_wait(id);
    answer = answers[id];
    answers.delete(id);
  endtask

  task automatic write_ok(bit [17:0] address, bit [31:0] data);
    answer_t answer;
    access(1, address, data, answer);
    if (answer.error) fail($sformatf("write of %08h to %05h ended with ERROR", data, address));
  endtask

  task automatic read_ok(bit [17:0] address, output bit [31:0] data);
    answer_t answer;
    access(0, address, 0, answer);
    if (answer.error) fail($sformatf("read of %05h ended with ERROR", address));
    data = answer.data;
  endtask

  // SEQUENCER PORT
  // In queue mode an offer stands until it is taken; in manual mode the test drives the port itself.
  // The port is read at the rising edge, before the design's flops take it.
  typedef struct {
    bit [35:0] word;
    realtime   taken_time;
    bit        delivered;                       // seen on the DDS outputs
  } taken_t;

  bit [35:0] send_queue[$];
  bit        seq_manual = 0;
  bit        refused[bit [35:0]];               // offered, so far only at edges with seq_ready low
  int        position[bit [35:0]];              // place of a taken word in its channel and tone's list
  taken_t    taken[2][4][$];                    // channels 0 and 1
  int        offers_refused = 0;
  int        words_taken = 0;
  bit        offer_taken = 0;                   // the offer was taken at the last edge

  always @(posedge seq_clk) begin
    offer_taken = seq_valid === 1'b1 && seq_ready === 1'b1;
    if (seq_valid === 1'b1) begin
      if (seq_ready === 1'b1) begin
        word_taken(seq_word);
        if (!seq_manual && send_queue.size() > 0) void'(send_queue.pop_front());
      end else begin
        offers_refused++;
        if (!position.exists(seq_word)) refused[seq_word] = 1;
      end
    end
    #0.5;
    if (!seq_manual) begin
      seq_valid = send_queue.size() > 0;
      seq_word = send_queue.size() > 0 ? send_queue[0] : 36'd0;
    end
  end

  function automatic void word_taken(bit [35:0] word);
    int c = word[35:34];
    int t = word[33:31];
    words_taken++;
    if (refused.exists(word)) refused.delete(word);
    if (c < 2 && t < 4) begin
      position[word] = taken[c][t].size();
      taken[c][t].push_back('{word, $realtime, 0});
    end
  endfunction

  function automatic bit [35:0] envelope(int c, int t, int amplitude, int phase);
    return {2'(c), 3'(t), 15'(amplitude), 16'(phase)};
  endfunction

  task automatic send_words(int c, bit [3:0] tones);
    for (int t = 0; t < 4; t++)
      if (tones[t]) send_queue.push_back(envelope(c, t, pick(0, 32767), random_next()));
    while (send_queue.size() > 0) @(posedge seq_clk);
  endtask

  // RESETS AND CHANNEL SET-UP
  task automatic power_up();
    core_rst_n = 0;
    seq_rst_n = 0;
    hresetn = 0;
    #200.0;
    @(posedge hclk);
    #1.0;
    hresetn = 1;
    #(pick_ns(0.0, 10.0));
    core_rst_n = 1;
    #(pick_ns(0.0, 10.0));
    seq_rst_n = 1;
    #100.0;
  endtask

  task automatic commit();
    bit [31:0] status;
    write_ok(A_COMMIT, 0);
    do read_ok(A_COMMIT_STATUS, status); while (status[0]);
  endtask

  function automatic bit [17:0] bank(int c, int offset);
    return 18'h100 + 18'h100 * c + offset;
  endfunction

  function automatic bit [17:0] table_entry(int c, int t, int bin);
    return A_TABLE + (c << 14) + (t << 10) + (bin << 2);
  endfunction

  task automatic configure(int c, int loop_delay, bit [3:0] lms);
    write_ok(bank(c, 'h0), loop_delay);
    write_ok(bank(c, 'h4), lms);
    for (int t = 0; t < 4; t++) begin
      write_ok(bank(c, 'h10 + 'h10 * t), 32'd277094664 + 32'd1000003 * t + random_next() % 65536);
      write_ok(bank(c, 'h14 + 'h10 * t), 16'h2000 + random_next() % 16'h4000);
      write_ok(bank(c, 'h18 + 'h10 * t), {24'd0, 4'(pick(2, 9)), 4'(pick(2, 9))});
    end
  endtask

  task automatic start_channels(bit [3:0] channels);
    bit [31:0] status;
    write_ok(A_ENABLE, channels);
    commit();
    do read_ok(A_STATUS, status); while ((status[3:0] & channels) != channels);
  endtask

  task automatic fill_channels(bit [3:0] channels);
    bit [31:0] status;
    write_ok(A_FILL, channels);
    do read_ok(A_STATUS, status); while (status[7:4] & channels);
  endtask

  // the gates close a cycle after the channel resets
  task automatic stop_channels();
    write_ok(A_ENABLE, 0);
    commit();
    while (dut.channel_rst_n !== 4'h0) @(posedge core_clk);
    wait_core(2);
  endtask

  `include "bounds_tests.svh"

  // RUN
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "";
    if (!$value$plusargs("iterations=%d", iterations)) iterations = 20;
    #0.01;
    $display("seed %0d: clocks start at %.3f ns (core), %.3f ns (seq), %.3f ns (hclk); %0d iterations",
             seed, core_offset, seq_offset, hclk_offset, iterations);
    case (test)
      "stop":  test_stop();
      "lms":   test_lms();
      "ahb":   test_ahb();
      "fill":  test_fill();
      "ready": test_ready();
      "take":  test_take();
      "churn": test_churn();
      default: fail($sformatf("no test named '%s'", test));
    endcase
    finish_run();
  end

  // HANG WATCH
  initial forever begin
    #10000.0;
    if ($realtime - progress_time > STALL_NS) begin
      fail($sformatf("%s made no progress for %.0f ns: hung", test, $realtime - progress_time));
      finish_run();
    end
  end

endmodule
