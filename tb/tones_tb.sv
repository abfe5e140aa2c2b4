`timescale 1ns/1ps

module tones_tb;

  localparam real CORE_HALF = 3.226;

  logic core_clk = 0;
  logic seq_clk = 0;
  logic hclk = 0;

  initial forever #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever begin
      seq_clk = 1;
      #5.0;
      seq_clk = 0;
      #5.0;
    end
  end

  initial begin
    #2.7;
    forever begin
      hclk = 1;
      #10.0;
      hclk = 0;
      #10.0;
    end
  end

  // The block's tone count comes from its header, which a define can set for the whole design
  tones_case #(.TONES(`CAL_TONES)) block (.core_clk(core_clk), .seq_clk(seq_clk), .hclk(hclk));

  initial begin
    wait (block.finished);
    $display("FIGURE tones_errors_%0d %0d", `CAL_TONES, block.errors);
    if (block.errors == 0) $display("BENCH PASS");
    else begin
      $error("%0d errors at %0d tones", block.errors, `CAL_TONES);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("watchdog: the test did not end");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

module tones_case #(
  parameter int TONES = 2
) (
  input logic core_clk,
  input logic seq_clk,
  input logic hclk
);

  localparam int FRAME = 32;
  localparam int SPACING = FRAME / TONES;
  localparam int LATENCY = 8;
  localparam int PATIENCE = 400;
  localparam int SHOWN = 30;

  localparam int AMPLITUDE = 'h1000;
  localparam int BIN = AMPLITUDE >> 7;
  localparam bit [31:0] UNITY = 32'h8000_0000;
  localparam int UPDATE = 'h100;                       // E >>> 4, with E = AMPLITUDE
  localparam bit [31:0] GAIN_UPDATE = 32'(UPDATE) << 16;

  localparam bit [17:0] A_ID = 18'h00000;
  localparam bit [17:0] A_ENABLE = 18'h00004;
  localparam bit [17:0] A_COMMIT = 18'h00008;
  localparam bit [17:0] A_STATUS = 18'h00010;
  localparam bit [17:0] A_FILL = 18'h00014;
  localparam bit [17:0] A_ARM = 18'h00018;
  localparam bit [17:0] A_CAPTURE_COUNT = 18'h00020;
  localparam bit [17:0] A_LOOP_DELAY = 18'h00100;
  localparam bit [17:0] A_LMS_ENABLE = 18'h00104;
  localparam bit [17:0] A_FREQUENCY = 18'h00110;
  localparam bit [17:0] A_SCALE = 18'h00114;
  localparam bit [17:0] A_STEP = 18'h00118;
  localparam bit [17:0] TONE_STRIDE = 18'h00010;

  // PORTS

  logic         core_rst_n = 0;
  wire  [7:0]   scan_out;
  logic [47:0]  adc_sample = 0;
  wire  [3:0]   dds_valid;
  wire  [11:0]  dds_tone;
  wire  [127:0] dds_word;
  logic         seq_rst_n = 0;
  logic         seq_valid = 0;
  wire          seq_ready;
  logic [35:0]  seq_word = 0;
  logic         hresetn = 0;
  logic         hsel = 0;
  logic [1:0]   htrans = 0;
  logic         hwrite = 0;
  logic [17:0]  haddr = 0;
  logic [31:0]  hwdata = 0;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;

  aegirine_cal dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_clk   (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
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
    .hsize      (3'd2),
    .hready     (hreadyout),
    .haddr      (haddr),
    .hwdata     (hwdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata)
  );

  // BENCH STATE

  int     errors = 0;
  bit     finished = 0;
  longint edges = -1;                           // rising core edges since core_rst_n rose
  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle++;
    if (edges >= 0) edges++;
  end

  // Frame count 0 falls in the cycle that starts at the second rising edge after the release
  function automatic int frame_count();
    return int'((edges - 2) % FRAME);
  endfunction

  function automatic void fail(string text);
    if (errors < SHOWN) $display("ERROR %0.1f ns, %0d tones: %s", $realtime, TONES, text);
    errors++;
  endfunction

  function automatic bit [31:0] residual(int t);
    return {3'(t), 14'(AMPLITUDE), 15'd0};
  endfunction

  function automatic bit [17:0] entry_address(int t, int b);
    return 18'h10000 + 18'(t) * 18'h400 + 18'(b) * 4;
  endfunction

  function automatic int tone_phase(int t);
    return 'h100 * (t + 1);
  endfunction

  // AHB-LITE MASTER

  task automatic access(bit write, bit [17:0] address, bit [31:0] data, output bit error, output bit [31:0] read_data);
    int waits = 0;
    @(negedge hclk);
    while (hreadyout !== 1'b1) @(negedge hclk);
    hsel = 1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    hwdata = data;
    while (hreadyout !== 1'b1 && waits < PATIENCE) begin
      @(negedge hclk);
      waits++;
    end
    error = hresp !== 1'b0 || waits >= PATIENCE;
    read_data = hrdata;
  endtask

  task automatic write_ok(bit [17:0] address, bit [31:0] data);
    bit error;
    bit [31:0] unused;
    access(1, address, data, error, unused);
    if (error) fail($sformatf("write of %08h to %05h ended ERROR", data, address));
  endtask

  task automatic read_ok(bit [17:0] address, output bit [31:0] data);
    bit error;
    access(0, address, 0, error, data);
    if (error) fail($sformatf("read of %05h ended ERROR", address));
  endtask

  task automatic frames(int count);
    repeat (count * FRAME) @(negedge core_clk);
  endtask

  // SEQUENCER PORT

  task automatic send(int t, int a, int p);
    @(negedge seq_clk);
    seq_valid = 1;
    seq_word = {2'd0, 3'(t), 15'(a), 16'(p)};
    do @(posedge seq_clk); while (seq_ready !== 1'b1);
    @(negedge seq_clk);
    seq_valid = 0;
  endtask

  // CORRECTED WORDS
  // The ADC input is silent, so every window gives E = AMPLITUDE and Im = 0, and each update adds 256 to the gain.
  // Word j of a tone (from 0) is corrected before the first window has ended for j = 1, and after the update of
  // window j - 1 has landed from j = 2 on, so it sees max(j - 1, 0) updates.

  int     words[TONES];
  longint last_word_cycle[TONES];

  always @(negedge core_clk) begin
    if (edges >= 2 && !finished) begin
      for (int c = 1; c < 4; c++)
        if (dds_valid[c] !== 1'b0) fail($sformatf("stopped channel %0d has dds_valid %b", c, dds_valid[c]));
      if (dds_valid[0] === 1'b1) begin
        automatic int t = int'(dds_tone[2:0]);
        automatic bit [31:0] word = dds_word[31:0];
        if (t >= TONES) fail($sformatf("corrected word %08h of tone %0d", word, t));
        else begin
          automatic int gain = 'h8000 + UPDATE * (words[t] > 0 ? words[t] - 1 : 0);
          automatic int expected = (AMPLITUDE * (gain > 'hFFFF ? 'hFFFF : gain)) >> 15;
          if (frame_count() != (t * SPACING + LATENCY) % FRAME)
            fail($sformatf("tone %0d: corrected word at frame count %0d, its slot gives %0d", t, frame_count(),
                           (t * SPACING + LATENCY) % FRAME));
          if (words[t] > 0 && cycle - last_word_cycle[t] != FRAME)
            fail($sformatf("tone %0d: corrected words %0d cycles apart", t, cycle - last_word_cycle[t]));
          if (word !== {16'(expected), 16'(tone_phase(t))})
            fail($sformatf("tone %0d: corrected word %0d is %08h, expected %08h", t, words[t], word,
                           {16'(expected), 16'(tone_phase(t))}));
          words[t]++;
          last_word_cycle[t] = cycle;
        end
      end else if (dds_valid[0] !== 1'b0) fail($sformatf("dds_valid[0] is %b", dds_valid[0]));
    end
  end

  // RUN

  initial begin
    bit [31:0] data;
    bit [31:0] first_entry[TONES];
    bit [31:0] second_entry[TONES];
    bit [31:0] first_count;
    bit [31:0] second_count;
    longint    first_cycle;
    longint    second_cycle;
    bit [31:0] capture[$];
    int        tone_residuals[TONES];
    int        polls;

    // resets, released clear of every clock edge
    #200.9;
    core_rst_n = 1;
    seq_rst_n = 1;
    edges = 0;
    @(posedge hclk);
    #1.0;
    hresetn = 1;
    #200;

    read_ok(A_ID, data);
    if (data !== {16'h4143, 8'd1, 8'(TONES)}) fail($sformatf("ID reads %08h", data));

    // channel 0 with every tone, LMS on
    write_ok(A_LOOP_DELAY, 0);
    write_ok(A_LMS_ENABLE, (1 << TONES) - 1);
    for (int t = 0; t < TONES; t++) begin
      write_ok(A_FREQUENCY + 18'(t) * TONE_STRIDE, (3 + 2 * t) << 27);
      write_ok(A_SCALE + 18'(t) * TONE_STRIDE, 32'h8000);
      write_ok(A_STEP + 18'(t) * TONE_STRIDE, 32'h44);
    end
    write_ok(A_ENABLE, 1);
    write_ok(A_COMMIT, 1);
    polls = 0;
    do begin
      read_ok(A_STATUS, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < 60);
    if (data[0] !== 1'b1) fail($sformatf("channel 0 never ran, STATUS %08h", data));
    write_ok(A_FILL, 1);
    polls = 0;
    do begin
      read_ok(A_STATUS, data);
      polls++;
    end while (data[4] !== 1'b0 && polls < 80);
    if (data[4] !== 1'b0) fail($sformatf("fill never ended, STATUS %08h", data));
    write_ok(A_ARM, 1);
    for (int t = 0; t < TONES; t++) send(t, AMPLITUDE, tone_phase(t));

    // two looks at the capture count and then at the tables, eight frames apart
    frames(8);
    read_ok(A_CAPTURE_COUNT, first_count);
    first_cycle = cycle;
    frames(8);
    read_ok(A_CAPTURE_COUNT, second_count);
    second_cycle = cycle;
    for (int t = 0; t < TONES; t++) read_ok(entry_address(t, BIN), first_entry[t]);
    frames(8);
    for (int t = 0; t < TONES; t++) read_ok(entry_address(t, BIN), second_entry[t]);

    // TABLES
    for (int t = 0; t < TONES; t++) begin
      bit [31:0] other;
      if (first_entry[t][15:0] !== 16'h0 || second_entry[t][15:0] !== 16'h0 ||
          (first_entry[t] - UNITY) % GAIN_UPDATE != 0 || (second_entry[t] - UNITY) % GAIN_UPDATE != 0)
        fail($sformatf("tone %0d: bin %0d reads %08h, then %08h, not unity plus whole updates", t, BIN,
                       first_entry[t], second_entry[t]));
      if (first_entry[t] === UNITY || second_entry[t] <= first_entry[t] ||
          second_entry[t] - first_entry[t] < 6 * GAIN_UPDATE)
        fail($sformatf("tone %0d: bin %0d reads %08h, then %08h eight frames later", t, BIN, first_entry[t],
                       second_entry[t]));
      read_ok(entry_address(t, BIN + 1), other);
      if (other !== UNITY) fail($sformatf("tone %0d: bin %0d, which no word uses, reads %08h", t, BIN + 1, other));
    end

    // CAPTURE
    // each read is served a few cycles before it ends, at a point that can move by a cycle or two
    if (second_count < first_count + TONES * ((second_cycle - first_cycle - 8) / FRAME) ||
        second_count > first_count + TONES * ((second_cycle - first_cycle + 8) / FRAME + 1))
      fail($sformatf("capture count went from %0d to %0d in %0d cycles", first_count, second_count,
                     second_cycle - first_cycle));
    for (int i = 0; i < second_count && i < 256; i++) begin
      read_ok(18'h20000 + 18'(i) * 4, data);
      capture.push_back(data);
    end
    foreach (tone_residuals[t]) tone_residuals[t] = 0;
    foreach (capture[i]) begin
      automatic int t = int'(capture[i][31:29]);
      if (t >= TONES || capture[i] !== residual(t)) begin
        fail($sformatf("capture word %0d is %08h", i, capture[i]));
        continue;
      end
      tone_residuals[t]++;
      // the tones start within one frame of each other, so the order settles after the first round
      if (i >= TONES && t != (int'(capture[i - 1][31:29]) + 1) % TONES)
        fail($sformatf("capture word %0d is of tone %0d after one of tone %0d", i, t, capture[i - 1][31:29]));
    end
    for (int t = 0; t < TONES; t++)
      if (tone_residuals[t] < capture.size() / TONES - 1)
        fail($sformatf("tone %0d has %0d of the %0d capture words", t, tone_residuals[t], capture.size()));

    for (int t = 0; t < TONES; t++) begin
      $display("%0d tones, tone %0d: %0d corrected words, %0d residuals captured, bin %0d %08h then %08h", TONES, t,
               words[t], tone_residuals[t], BIN, first_entry[t], second_entry[t]);
      if (words[t] < 14) fail($sformatf("tone %0d gave only %0d corrected words", t, words[t]));
    end
    $display("%0d tones: capture count %0d then %0d, %0d errors", TONES, first_count, second_count, errors);
    finished = 1;
  end

endmodule
