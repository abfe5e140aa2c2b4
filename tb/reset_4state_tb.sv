`timescale 1ns/1ps

module reset_4state_tb;

  localparam real CORE_HALF = 3.2258;
  localparam bit [31:0] UNITY = 32'h8000_0000;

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

  int errors = 0;
  int dds_words = 0;
  bit judged = 0;
  bit filled = 0;                               // tables are undefined until the first fill

  always #(CORE_HALF) core_clk = ~core_clk;
  initial begin
    #1.3;
    forever #5.0 seq_clk = ~seq_clk;
  end
  initial begin
    #2.7;
    forever #10.0 hclk = ~hclk;
  end

  task automatic fail(string text);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endtask

  // Reset changes keep 0.4 ns from every clock edge, so that no output is sampled in the time step of one
  function automatic longint edge_distance(longint t, longint first, longint spacing);
    longint phase = (t - first) % spacing;
    if (phase < 0) phase += spacing;
    return phase < spacing - phase ? phase : spacing - phase;
  endfunction

  function automatic bit clear_of_edges();
    real now = $realtime;
    longint t = longint'(now * 1000.0);
    return edge_distance(t, 0, longint'(CORE_HALF * 1000.0)) >= 400 && edge_distance(t, 6300, 10000) >= 400 &&
           edge_distance(t, 12700, 20000) >= 400;
  endfunction

  task automatic wait_clear_of_edges();
    while (!clear_of_edges()) #0.05;
  endtask

  // The system releases hresetn just after a rising edge of hclk, as AHB-Lite requires
  task automatic release_hresetn();
    @(posedge hclk);
    #1.1;
    wait_clear_of_edges();
    hresetn = 1;
  endtask

  // CONTROL OUTPUTS
  // In a routed netlist, scan_out carries the last flop of each chain in functional mode, and that
  // flop holds functional state, which need not be known after a reset. The RTL ties scan_out low,
  // so it is judged there; +netlist leaves it out.
  bit netlist = $test$plusargs("netlist");

  always @(negedge core_clk) begin
    if (judged) begin
      if ($isunknown(dds_valid)) fail($sformatf("dds_valid is %b", dds_valid));
      if (!netlist && $isunknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));
      for (int c = 0; c < 4; c++)
        if (dds_valid[c] === 1'b1) begin
          dds_words++;
          if ($isunknown(dds_tone[3 * c +: 3]) || filled && $isunknown(dds_word[32 * c +: 32]))
            fail($sformatf("channel %0d corrected word %h tone %b", c, dds_word[32 * c +: 32], dds_tone[3 * c +: 3]));
        end else if (dds_valid[c] === 1'b0 && (dds_word[32 * c +: 32] !== 32'h0 || dds_tone[3 * c +: 3] !== 3'h0)) begin
          fail($sformatf("channel %0d not valid but word %h tone %b", c, dds_word[32 * c +: 32], dds_tone[3 * c +: 3]));
        end
    end
  end

  always @(negedge seq_clk) if (judged && $isunknown(seq_ready)) fail("seq_ready is unknown");

  always @(negedge hclk) begin
    if (judged) begin
      if ($isunknown(hreadyout)) fail("hreadyout is unknown");
      if ($isunknown(hresp)) fail("hresp is unknown");
      if ($isunknown(hrdata)) fail($sformatf("hrdata is %h", hrdata));
    end
  end

  // AHB-LITE

  task automatic access(input bit write, input bit [17:0] address, input bit [31:0] data, output bit [31:0] read_data,
                        output bit error);
    int waits = 0;
    @(negedge hclk);
    hsel = 1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    hwdata = data;
    do begin
      @(posedge hclk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < 1000);
    if (waits >= 1000) fail($sformatf("transfer to %05h hung", address));
    read_data = hrdata;
    error = hresp;
    if ($isunknown({read_data, error})) fail($sformatf("transfer to %05h answered %h, hresp %b", address, read_data, error));
  endtask

  task automatic write_ok(bit [17:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit error;
    access(1, address, data, unused, error);
    if (error) fail($sformatf("write to %05h ended ERROR", address));
  endtask

  task automatic read_ok(bit [17:0] address, output bit [31:0] data);
    bit error;
    access(0, address, 0, data, error);
    if (error) fail($sformatf("read of %05h ended ERROR", address));
  endtask

  // SEQUENCER

  task automatic send(int c, int t, int a, int p);
    @(negedge seq_clk);
    seq_valid = 1;
    seq_word = {2'(c), 3'(t), 15'(a), 16'(p)};
    do @(posedge seq_clk); while (seq_ready !== 1'b1);
    @(negedge seq_clk);
    seq_valid = 0;
  endtask

  // RUN

  initial begin
    bit [31:0] data;
    // outputs are judged from two core cycles into the first reset on
    #23;
    wait_clear_of_edges();
    core_rst_n = 0;
    seq_rst_n = 0;
    hresetn = 0;
    #(4 * CORE_HALF);
    judged = 1;
    #(100 - 4 * CORE_HALF);
    wait_clear_of_edges();
    core_rst_n = 1;
    seq_rst_n = 1;
    release_hresetn();
    #200;

    // all channels running with LMS on, from tables of unknown contents
    for (int c = 0; c < 4; c++) begin
      write_ok(18'h00100 + 18'(c) * 18'h100, 5 + c);
      write_ok(18'h00104 + 18'(c) * 18'h100, 32'hF);
      for (int t = 0; t < 4; t++) begin
        write_ok(18'h00110 + 18'(c) * 18'h100 + 18'(t) * 18'h10, 32'h1234_5678 * (t + 1));
        write_ok(18'h00114 + 18'(c) * 18'h100 + 18'(t) * 18'h10, 32'h3000);
        write_ok(18'h00118 + 18'(c) * 18'h100 + 18'(t) * 18'h10, 32'h33);
      end
    end
    write_ok(18'h00004, 32'hF);
    write_ok(18'h00008, 32'h1);
    do read_ok(18'h00010, data); while (data[3:0] !== 4'hF);
    fork
      repeat (3000) @(negedge core_clk) adc_sample = {4{12'($urandom_range(1400, 0) - 700)}};
      begin
        for (int i = 0; i < 16; i++) send(i % 4, (i / 4) % 4, 1000 + 2000 * i, 4000 * i);
        write_ok(18'h00014, 32'hF);
        do read_ok(18'h00010, data); while (data[7:4] !== 4'h0);
        filled = 1;

        // every bin through predistortion, and a sample over the bus
        for (int k = 0; k < 256; k++)
          for (int c = 0; c < 4; c++) send(c, k % 4, (k << 7) | 7, k * 97);
        for (int c = 0; c < 4; c++)
          for (int i = 0; i < 8; i++) begin
            read_ok(18'h10000 + 18'(c) * 18'h4000 + 18'(i % 4) * 18'h400 + 18'(31 * i) * 4, data);
            if ($isunknown(data)) fail($sformatf("table entry of channel %0d reads %h after the fill", c, data));
          end
      end
    join

    // a second reset, with traffic still queued
    fork
      send(1, 1, 300, 400);
      begin
        #37;
        wait_clear_of_edges();
        core_rst_n = 0;
        seq_rst_n = 0;
        hresetn = 0;
        #100;
        wait_clear_of_edges();
        core_rst_n = 1;
        seq_rst_n = 1;
        release_hresetn();
      end
    join
    #400;
    read_ok(18'h00010, data);
    $display("%0d corrected words checked, %0d errors", dds_words, errors);
    if (dds_words == 0) fail("no corrected word came out");
    if (errors == 0) $display("BENCH PASS");
    else begin
      $error("unknown or wrong control outputs");
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
