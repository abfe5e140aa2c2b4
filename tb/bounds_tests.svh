  // CHANNEL STOP
  // A stop ends in the first cycle with channel 0's regional gate closed
  wire gate_enable0 = dut.u_clock_control.g_channel[0].gate_enable;

  bit     stop_watch = 0;
  longint enable_fell;
  longint running_fell;
  longint fill_ended;
  longint reset_fell;
  longint gate_closed;
  bit     filling_at_stop;
  longint release_last = -1;

  always @(negedge core_clk) begin
    if (dut.env_valid[0] === 1'b1) release_last = cycle;
    if (stop_watch) begin
      if (enable_fell < 0 && dut.channel_enable[0] === 1'b0) enable_fell = cycle;
      if (enable_fell >= 0 && running_fell < 0 && dut.running[0] !== 1'b1) begin
        running_fell = cycle;
        filling_at_stop = dut.stat_filling[0] === 1'b1;
      end
      if (running_fell >= 0 && fill_ended < 0 && dut.stat_filling[0] !== 1'b1) fill_ended = cycle;
      if (running_fell >= 0 && reset_fell < 0 && dut.channel_rst_n[0] !== 1'b1) reset_fell = cycle;
      if (running_fell >= 0 && gate_closed < 0 && gate_enable0 !== 1'b1) gate_closed = cycle;
    end
  end

  function automatic string from_stop(longint at);
    return at >= enable_fell ? $sformatf("E+%0d", at - enable_fell) : $sformatf("E-%0d", enable_fell - at);
  endfunction

  task automatic test_stop();
    longint running_worst = -1;
    longint release_worst = -1000;
    longint drain_worst = -1000;
    longint fill_worst = -1000;
    int     stops = 0;
    int     drains = 0;
    int     fills = 0;

    power_up();
    for (int i = 0; i < iterations; i++) begin
      int loop_delay;
      int scenario;
      int waited = 0;

      // loop delays short, long and anywhere
      case (i % 4)
        1: loop_delay = pick(0, 40);
        2: loop_delay = pick(480, 511);
        default: loop_delay = pick(0, 511);
      endcase
      configure(0, loop_delay, 4'hF);
      start_channels(4'h1);
      if (i == 0) fill_channels(4'h1);
      send_words(0, 4'hF);
      wait_core(loop_delay + pick(100, 300));

      enable_fell = -1;
      running_fell = -1;
      fill_ended = -1;
      reset_fell = -1;
      gate_closed = -1;
      stop_watch = 1;
      scenario = pick(0, 9);
      if (scenario <= 5) begin
        write_ok(A_ENABLE, 0);
        commit();
      end else if (scenario <= 7) begin
        write_ok(A_FILL, 1);
        wait_core(pick(0, 230));
        write_ok(A_ENABLE, 0);
        commit();
      end else begin
        // A table read held by a fill and abandoned by an hclk reset keeps the channel busy to the fill's
        // end; the commit of the cleared shadows stops the channel.
        write_ok(A_FILL, 1);
        wait_core(pick(0, 120));
        void'(bus_push(0, table_entry(0, pick(0, 3), pick(0, 255)), 0));
        wait_core(30);
        @(posedge hclk);
        #1.0;
        hresetn = 0;
        #100.0;
        @(posedge hclk);
        #1.0;
        hresetn = 1;
        wait_core(2);
        commit();
      end

      while (gate_closed < 0 && waited < loop_delay + 2000) begin
        @(negedge core_clk);
        waited++;
      end
      stop_watch = 0;
      if (gate_closed < 0) begin
        fail($sformatf("stop %0d (scenario %0d, LOOP_DELAY %0d) did not end: running fell in cycle %0d", i,
                       scenario, loop_delay, running_fell));
        break;
      end

      stops++;
      if (running_fell - enable_fell > running_worst) running_worst = running_fell - enable_fell;
      if (release_last - enable_fell > release_worst) release_worst = release_last - enable_fell;
      if (reset_fell != gate_closed - 1)
        fail($sformatf("stop %0d: gate closed in cycle %0d, channel reset asserted in cycle %0d", i, gate_closed,
                       reset_fell));
      if (filling_at_stop) begin
        fills++;
        if (gate_closed - fill_ended > fill_worst) fill_worst = gate_closed - fill_ended;
      end else begin
        drains++;
        if (gate_closed - running_fell - loop_delay > drain_worst) drain_worst = gate_closed - running_fell - loop_delay;
      end
      $display("stop %0d: scenario %0d, LOOP_DELAY %3d, E %0d: last release %s, running fell %s, %s, ended %s", i,
               scenario, loop_delay, enable_fell, from_stop(release_last), from_stop(running_fell),
               filling_at_stop ? {"fill ended ", from_stop(fill_ended)} : "no fill", from_stop(gate_closed));

      // settle after the hclk reset
      if (scenario >= 8) wait_core(50);
      progress();
    end

    judge("stop_running_fall", running_worst, STOP_RUNNING_BOUND, stops, iterations);
    judge("stop_last_release", release_worst, STOP_RELEASE_BOUND, stops, iterations);
    judge("stop_drain", drain_worst, STOP_DRAIN_BOUND, drains, iterations / 4);
    judge("stop_after_fill", fill_worst, STOP_FILL_BOUND, fills, iterations / 10);
  endtask

  // LMS AND CAPTURE WRITES OF CHANNEL 0
  // A corrected word on the port in cycle r makes a window whose last sample is in cycle L = r + D + 31.
  // Each window gives one LMS write, and its residual is written to the capture if that stores from L
  // to past the bound.
  typedef struct {
    longint last;
    bit     written;
    bit     captured;
    bit     storing;                            // capture storing in cycle L
    bit     flagged;                            // already reported late
  } window_t;

  window_t windows[4][$];
  bit      window_watch = 0;
  int      window_delay = 0;
  longint  lms_worst = -1;
  longint  capture_worst = -1;
  int      lms_samples = 0;
  int      capture_samples = 0;

  localparam bit [2:0] TABLE_PORT_WRITE = 3'd5;

  wire [3:0] lms_write;

  genvar tone;
  generate
    for (tone = 0; tone < 4; tone++) begin : g_lms_write
      assign lms_write[tone] = dut.u_ch0.g_tone[tone].u_table_port.lms_access === 1'b1
                             && dut.u_ch0.g_tone[tone].u_table_port.state === TABLE_PORT_WRITE;
    end
  endgenerate

  // a capture SRAM write needs the capture gate open
  wire       capture_write = dut.u_capture.g_channel[0].sram_enable === 1'b1
                          && dut.u_capture.g_channel[0].sram_write === 1'b1
                          && dut.u_clock_control.capture_gate_enable === 1'b1;
  wire [2:0] capture_tone = dut.u_capture.g_channel[0].sram_data[31:29];
  wire       capture_storing = dut.u_capture.g_channel[0].storing === 1'b1;

  function automatic void lms_written(int t);
    for (int i = 0; i < windows[t].size(); i++) begin
      if (!windows[t][i].written) begin
        if (windows[t][i].last <= cycle) begin
          windows[t][i].written = 1;
          lms_samples++;
          if (cycle - windows[t][i].last > lms_worst) lms_worst = cycle - windows[t][i].last;
        end
        return;
      end
    end
  endfunction

  function automatic void captured(int t);
    for (int i = windows[t].size() - 1; i >= 0; i--) begin
      if (windows[t][i].last <= cycle) begin
        if (windows[t][i].flagged) return;
        if (windows[t][i].captured) begin
          fail($sformatf("tone %0d: a second capture write for the window ending in cycle %0d", t, windows[t][i].last));
          return;
        end
        windows[t][i].captured = 1;
        capture_samples++;
        if (cycle - windows[t][i].last > capture_worst) capture_worst = cycle - windows[t][i].last;
        return;
      end
    end
  endfunction

  function automatic void window_deadlines(int t);
    for (int i = 0; i < windows[t].size(); i++) begin
      if (!windows[t][i].written && cycle > windows[t][i].last + LMS_WRITE_BOUND) begin
        windows[t][i].written = 1;
        lms_samples++;
        if (cycle - windows[t][i].last > lms_worst) lms_worst = cycle - windows[t][i].last;
        fail($sformatf("tone %0d: no LMS write by cycle %0d for the window ending in cycle %0d", t, cycle,
                       windows[t][i].last));
      end
      if (!windows[t][i].captured && windows[t][i].storing && capture_storing
          && cycle == windows[t][i].last + CAPTURE_BOUND + 1) begin
        windows[t][i].captured = 1;
        windows[t][i].flagged = 1;
        capture_samples++;
        if (cycle - windows[t][i].last > capture_worst) capture_worst = cycle - windows[t][i].last;
        fail($sformatf("tone %0d: no capture write by cycle %0d for the window ending in cycle %0d", t, cycle,
                       windows[t][i].last));
      end
    end
    while (windows[t].size() > 0 && windows[t][0].last < cycle - 64) void'(windows[t].pop_front());
  endfunction

  always @(negedge core_clk) begin
    if (!window_watch) begin
      for (int t = 0; t < 4; t++) windows[t].delete();
    end else begin
      if (dds_valid[0] === 1'b1 && dds_tone[2:0] < 3'd4)
        windows[dds_tone[2:0]].push_back('{cycle + window_delay + 31, 0, 0, 0, 0});
      for (int t = 0; t < 4; t++) begin
        for (int i = 0; i < windows[t].size(); i++)
          if (windows[t][i].last == cycle) windows[t][i].storing = capture_storing;
        if (lms_write[t]) lms_written(t);
      end
      if (capture_write && capture_tone < 3'd4) captured(capture_tone);
      for (int t = 0; t < 4; t++) window_deadlines(t);
    end
  end

  task automatic test_lms();
    power_up();
    for (int i = 0; i < iterations; i++) begin
      int        loop_delay;
      bit [31:0] status;

      // window ends on and beside the release and predistortion slots
      case (i % 4)
        0: loop_delay = 10 + 32 * pick(0, 15);
        1: loop_delay = 11 + 32 * pick(0, 15);
        2: loop_delay = 2 + 8 * pick(0, 63);
        default: loop_delay = pick(0, 511);
      endcase
      configure(0, loop_delay, 4'hF);
      start_channels(4'h1);
      if (i == 0) fill_channels(4'h1);
      window_delay = loop_delay;
      send_words(0, 4'hF);
      wait_core(64);

      window_watch = 1;
      write_ok(A_ARM, 1);
      bus_gap = 0;
      for (int round = 0; round < 90; round++) begin
        int id;

        // table reads against the LMS, capture re-armed
        repeat (pick(2, 6)) id = bus_push(0, table_entry(0, pick(0, 3), pick(0, 255)), 0);
        bus_wait(id);
        read_ok(A_STATUS, status);
        if (status[12]) write_ok(A_ARM, 1);
        wait_core(pick(0, 9));
      end
      bus_gap = 1;
      window_watch = 0;

      stop_channels();
      $display("lms %0d: LOOP_DELAY %3d, %0d LMS writes and %0d capture writes so far, worst %0d and %0d", i,
               loop_delay, lms_samples, capture_samples, lms_worst, capture_worst);
      progress();
    end

    judge("lms_write", lms_worst, LMS_WRITE_BOUND, lms_samples, iterations * 500);
    judge("capture_write", capture_worst, CAPTURE_BOUND, capture_samples, iterations * 500);
  endtask

  // AHB-LITE WAIT STATES
  localparam int STATUS_READ = 0;
  localparam int DROP_READ = 1;
  localparam int DROP_CLEAR = 2;
  localparam int COUNT_READ = 3;
  localparam int ARM_WRITE = 4;
  localparam int TABLE_READ = 5;
  localparam int TABLE_WRITE = 6;
  localparam int CAPTURE_READ = 7;
  localparam int FILL_WRITE = 8;                // the last kind of core access
  localparam int DECODE_ERROR = 9;
  localparam int ID_READ = 10;
  localparam int SHADOW_WRITE = 11;

  function automatic string kind_name(int kind);
    case (kind)
      STATUS_READ:  return "STATUS read";
      DROP_READ:    return "DROP_COUNT read";
      DROP_CLEAR:   return "DROP_COUNT clear";
      COUNT_READ:   return "CAPTURE_COUNT read";
      ARM_WRITE:    return "CAPTURE_ARM write";
      TABLE_READ:   return "table read";
      TABLE_WRITE:  return "table write";
      CAPTURE_READ: return "capture read";
      FILL_WRITE:   return "FILL write";
      DECODE_ERROR: return "decode error";
      ID_READ:      return "ID read";
      default:      return "shadow write";
    endcase
  endfunction

  function automatic int push_kind(int kind);
    case (kind)
      STATUS_READ:  return bus_push(0, A_STATUS, 0);
      DROP_READ:    return bus_push(0, A_DROP, 0);
      DROP_CLEAR:   return bus_push(1, A_DROP, 0);
      COUNT_READ:   return bus_push(0, A_COUNT + 4 * pick(0, 3), 0);
      ARM_WRITE:    return bus_push(1, A_ARM, 1);
      TABLE_READ:   return bus_push(0, table_entry(0, pick(0, 3), pick(0, 255)), 0);
      TABLE_WRITE:  return bus_push(1, table_entry(0, pick(0, 3), pick(0, 255)), 32'h8000_0000 + pick(0, 255));
      CAPTURE_READ: return bus_push(0, A_CAPTURE + (pick(0, 255) << 2), 0);
      FILL_WRITE:   return bus_push(1, A_FILL, 1);
      DECODE_ERROR: begin
        case (pick(0, 7))
          0: return bus_push(pick(0, 1), 18'h00002, 0);
          1: return bus_push(pick(0, 1), 18'h00050, 0);
          2: return bus_push(pick(0, 1), 18'h30000 + (pick(0, 255) << 2), 0);
          3: return bus_push(1, A_STATUS, 0);
          4: return bus_push(1, A_ID, 0);
          5: return bus_push(1, A_CAPTURE + (pick(0, 255) << 2), 0);
          6: return bus_push(0, A_STATUS, 0, 3'd0);
          default: return bus_push(1, bank(1, 0), 0, 3'd1);
        endcase
      end
      ID_READ:      return bus_push(0, A_ID, 0);
      default:      return bus_push(1, bank(1, 0), pick(0, 511));
    endcase
  endfunction

  task automatic test_ahb();
    longint    core_worst = -1;
    longint    error_worst = -1;
    int        core_samples = 0;
    int        core_back_to_back = 0;
    int        error_samples = 0;
    int        behind_commit = 0;
    bit [31:0] status;

    power_up();
    configure(0, pick(0, 511), 4'hF);
    start_channels(4'h1);
    fill_channels(4'h1);
    send_words(0, 4'hF);
    wait_core(200);
    write_ok(A_ARM, 1);

    for (int i = 0; i < iterations; i++) begin
      int count;
      int kinds[4];
      int ids[4];

      // one to four transfers, back to back or apart, a FILL write only last
      count = pick(1, 4);
      bus_gap = pick(0, 1);
      for (int j = 0; j < count; j++) begin
        kinds[j] = pick(0, 11);
        if (kinds[j] == FILL_WRITE && pick(0, 7) != 0) kinds[j] = STATUS_READ;
        if (kinds[j] == FILL_WRITE) count = j + 1;
      end
      for (int j = 0; j < count; j++) ids[j] = push_kind(kinds[j]);
      bus_wait(ids[count - 1]);

      for (int j = 0; j < count; j++) begin
        answer_t answer = answers[ids[j]];
        answers.delete(ids[j]);
        if (kinds[j] <= FILL_WRITE) begin
          core_samples++;
          core_back_to_back += answer.back_to_back;
          if (answer.waits > core_worst) core_worst = answer.waits;
          if (answer.error) fail($sformatf("%s ended with ERROR", kind_name(kinds[j])));
        end else if (kinds[j] == DECODE_ERROR) begin
          error_samples++;
          if (answer.waits > error_worst) error_worst = answer.waits;
          if (!answer.error || answer.error_cycles != 1)
            fail($sformatf("decode error answered %s after %0d wait states and %0d ERROR cycles",
                           answer.error ? "ERROR" : "OKAY", answer.waits, answer.error_cycles));
        end
      end
      bus_gap = 1;

      // keep the next transfers clear of the fill
      if (kinds[count - 1] == FILL_WRITE) do read_ok(A_STATUS, status); while (status[4]);
      if (i % 16 == 0) begin
        read_ok(A_STATUS, status);
        if (!status[8]) write_ok(A_ARM, 1);
      end

      // decode error behind a commit
      if (i % 50 == 0) begin
        int id;
        bus_gap = 0;
        void'(bus_push(1, A_COMMIT, 0));
        id = bus_push(0, 18'h00050, 0);
        bus_wait(id);
        behind_commit++;
        if (!answers[id].error) fail("decode error behind a commit answered OKAY");
        bus_gap = 1;
        do read_ok(A_COMMIT_STATUS, status); while (status[0]);
      end
      wait_core(pick(0, 12));
      if (i % 100 == 0) progress();
    end
    answers.delete();

    $display("core accesses %0d, of which %0d back to back; decode errors %0d, and %0d behind a commit", core_samples,
             core_back_to_back, error_samples, behind_commit);
    if (core_back_to_back < iterations / 20)
      fail($sformatf("only %0d core accesses came back to back", core_back_to_back));
    judge("ahb_error_waits", error_worst, ERROR_WAIT_BOUND, error_samples, iterations / 20);
    judge("ahb_core_waits", core_worst, CORE_WAIT_BOUND, core_samples, iterations / 2);
  endtask

  // FILL
  // Q is the cycle in which request_core first reads 1 for the FILL write. Releases resume by R when
  // every slot of a held tone at or after R gives a corrected word: a pause in a tone's words on the
  // port from r - 32 to r puts its last missed release at r - 40, so R is at least r - 39.
  longint request_rose = -1;
  longint fill_request = -1;
  longint filling_fell = -1;
  bit     request_before = 0;
  bit     fill_before = 0;
  bit     filling_before = 0;
  longint dds_last[4] = '{-1, -1, -1, -1};
  longint resume[4] = '{-1, -1, -1, -1};

  always @(negedge core_clk) begin
    if (!request_before && dut.u_core_access.request_core === 1'b1) request_rose = cycle;
    request_before = dut.u_core_access.request_core === 1'b1;
    if (!fill_before && dut.tbl_fill[0] === 1'b1) fill_request = request_rose;
    fill_before = dut.tbl_fill[0] === 1'b1;
    if (filling_before && dut.stat_filling[0] !== 1'b1) filling_fell = cycle;
    filling_before = dut.stat_filling[0] === 1'b1;

    if (dds_valid[0] === 1'b1 && dds_tone[2:0] < 3'd4) begin
      automatic int t = dds_tone[2:0];
      if (fill_request >= 0 && cycle > fill_request && dds_last[t] >= 0 && cycle - dds_last[t] > 32 && resume[t] < 0)
        resume[t] = cycle - 39 - fill_request;
      dds_last[t] = cycle;
    end
  end

  task automatic test_fill();
    longint end_worst = -1;
    longint resume_worst = -1;
    int     fills = 0;
    int     resumes = 0;
    int     at_worst = 0;

    power_up();
    for (int i = 0; i < iterations; i++) begin
      bit [3:0] held;
      longint   fill_resume = -1;
      int       waited = 0;

      if (i % 8 == 0) begin
        if (i > 0) stop_channels();
        configure(0, pick(0, 511), 4'hF);
        start_channels(4'h1);
        for (int t = 0; t < 4; t++) dds_last[t] = -1;
      end
      send_words(0, (i % 3 == 2) ? 4'(1 << pick(0, 3)) : 4'hF);
      wait_core(pick(40, 140));

      for (int t = 0; t < 4; t++) held[t] = dds_last[t] >= 0;
      for (int t = 0; t < 4; t++) resume[t] = -1;
      fill_request = -1;
      filling_fell = -1;
      write_ok(A_FILL, 1);
      while (filling_fell < 0 && waited < 2000) begin
        @(negedge core_clk);
        waited++;
      end
      if (filling_fell < 0 || fill_request < 0) begin
        fail($sformatf("fill %0d did not end (request in cycle %0d)", i, fill_request));
        break;
      end

      // the first words after the fill
      waited = 0;
      while (waited < 200 && ((held[0] && resume[0] < 0) || (held[1] && resume[1] < 0)
                              || (held[2] && resume[2] < 0) || (held[3] && resume[3] < 0))) begin
        @(negedge core_clk);
        waited++;
      end
      for (int t = 0; t < 4; t++) begin
        if (held[t] && resume[t] < 0)
          fail($sformatf("fill %0d: tone %0d gave no pause in its corrected words around the fill", i, t));
        if (resume[t] > fill_resume) fill_resume = resume[t];
      end

      fills++;
      if (filling_fell - fill_request > end_worst) end_worst = filling_fell - fill_request;
      if (fill_resume >= 0) begin
        resumes++;
        if (fill_resume > resume_worst) begin
          resume_worst = fill_resume;
          at_worst = 0;
        end
        if (fill_resume == resume_worst) at_worst++;
      end
      $display("fill %0d: tones held %04b, Q %0d, filling fell Q+%0d, releases resumed by Q+%0d", i, held,
               fill_request, filling_fell - fill_request, fill_resume);
      progress();
    end

    $display("fills with the latest resume seen: %0d", at_worst);
    judge("fill_end", end_worst, FILL_BOUND, fills, iterations);
    judge("fill_resume", resume_worst, FILL_BOUND, resumes, iterations * 9 / 10);
  endtask

  // SEQ_READY AFTER THE RESETS
  // From the later release to the edge after which seq_ready first reads 1, in seq_clk cycles rounded up
  localparam int RESET_KINDS = 6;

  function automatic string reset_kind_name(int kind);
    case (kind)
      0: return "core_rst_n alone";
      1: return "seq_rst_n alone, after a core reset";
      2: return "seq_rst_n alone, after words";
      3: return "both, released together";
      4: return "both, seq_rst_n released later";
      default: return "both, core_rst_n released later";
    endcase
  endfunction

  task automatic ready_cycles(realtime released, output int cycles);
    realtime edge_time;
    int      edges = 0;

    do begin
      @(posedge seq_clk);
      edge_time = $realtime;
      edges++;
      #0.2;
      if (seq_ready !== 1'b0 && seq_ready !== 1'b1) fail("seq_ready unknown after a reset");
    end while (seq_ready !== 1'b1 && edges < 40);
    cycles = int'($ceil((edge_time - released) / (2.0 * SEQ_HALF) - 0.0001));
    if (seq_ready !== 1'b1) cycles = 99;
  endtask

  task automatic test_ready();
    int worst = -1;
    int samples = 0;
    int kind_worst[RESET_KINDS];
    int kind_count[RESET_KINDS];

    for (int k = 0; k < RESET_KINDS; k++) begin
      kind_worst[k] = -1;
      kind_count[k] = 0;
    end
    power_up();
    for (int i = 0; i < iterations; i++) begin
      int      kind = i % RESET_KINDS;
      bit      at_edge = pick(0, 3) == 0;
      real     hold = pick(0, 1) ? 100.0 : pick_ns(100.0, 300.0);
      realtime released;
      int      cycles;

      if (kind == 1) begin
        core_rst_n = 0;
        #100.0;
        core_rst_n = 1;
        #300.0;
      end
      if (kind == 2) begin
        // words for stopped channel 2, dropped
        for (int j = pick(1, 6); j > 0; j--) send_queue.push_back(envelope(2, 0, j, j));
        while (send_queue.size() > 0) @(posedge seq_clk);
        #(pick_ns(0.0, 100.0));
      end

      #(pick_ns(0.0, 20.0));
      case (kind)
        0: core_rst_n = 0;
        1, 2: seq_rst_n = 0;
        default: begin
          core_rst_n = 0;
          seq_rst_n = 0;
        end
      endcase
      #1.0;
      if (seq_ready !== 1'b0) fail($sformatf("seq_ready %b 1 ns into a reset (%s)", seq_ready, reset_kind_name(kind)));
      #(hold - 1.0);

      // the later release at a seq_clk edge, or between edges
      if (at_edge) @(posedge seq_clk);
      else #(pick_ns(0.0, 10.0));
      case (kind)
        0: core_rst_n = 1;
        1, 2: seq_rst_n = 1;
        3: begin
          core_rst_n = 1;
          seq_rst_n = 1;
        end
        4: begin
          core_rst_n = 1;
          #(pick_ns(0.0, 40.0));
          if (at_edge) @(posedge seq_clk);
          if (seq_ready !== 1'b0) fail("seq_ready high while seq_rst_n is still low");
          seq_rst_n = 1;
        end
        default: begin
          seq_rst_n = 1;
          #(pick_ns(0.0, 40.0));
          if (at_edge) @(posedge seq_clk);
          if (seq_ready !== 1'b0) fail("seq_ready high while core_rst_n is still low");
          core_rst_n = 1;
        end
      endcase
      released = $realtime;
      ready_cycles(released, cycles);

      samples++;
      kind_count[kind]++;
      if (cycles > kind_worst[kind]) kind_worst[kind] = cycles;
      if (cycles > worst) worst = cycles;
      #(pick_ns(0.0, 30.0));
      progress();
    end

    for (int k = 0; k < RESET_KINDS; k++)
      $display("%s: %0d resets, seq_ready high within %0d seq_clk cycles", reset_kind_name(k), kind_count[k],
               kind_worst[k]);
    judge("ready_rise", worst, READY_BOUND, samples, iterations);
  endtask

  // DDS WORDS OF CHANNELS 0 AND 1
  // The tables hold unity and LMS is off, so a corrected word carries the sent amplitude and phase
  // unchanged and names the word that was taken
  bit dds_watch = 0;
  int dds_checked = 0;
  int misplaced = 0;
  int seen[2][4] = '{'{-1, -1, -1, -1}, '{-1, -1, -1, -1}};
  bit refused_delivered[bit [35:0]];

  function automatic void dds_seen(int c, logic [2:0] t, logic [31:0] value);
    bit [35:0] word;
    int        place;

    dds_checked++;
    if ($isunknown({t, value}) || t >= 3'd4 || value[31] !== 1'b0) begin
      misplaced++;
      fail($sformatf("channel %0d gave tone %0d word %08h, which no envelope word makes", c, t, value));
      return;
    end
    word = {2'(c), t, value[30:0]};
    if (refused.exists(word)) begin
      if (!refused_delivered.exists(word))
        fail($sformatf("channel %0d tone %0d: word %09h, offered only while seq_ready was low, reached the DDS outputs",
                       c, t, word));
      refused_delivered[word] = 1;
      return;
    end
    if (!position.exists(word)) begin
      misplaced++;
      fail($sformatf("channel %0d tone %0d: word %09h on the DDS outputs was never offered", c, t, word));
      return;
    end
    place = position[word];
    if (place < seen[c][t]) begin
      misplaced++;
      fail($sformatf("channel %0d tone %0d: word %09h came back out of order", c, t, word));
      return;
    end
    seen[c][t] = place;
    taken[c][t][place].delivered = 1;
  endfunction

  always @(negedge core_clk) begin
    if (dds_watch)
      for (int c = 0; c < 2; c++)
        if (dds_valid[c] === 1'b1) dds_seen(c, dds_tone[3 * c +: 3], dds_word[32 * c +: 32]);
  end

  // Words taken after since must all come out; those taken before it may have been flushed
  int checked_from[2][4];

  function automatic bit all_delivered(realtime since);
    for (int c = 0; c < 2; c++)
      for (int t = 0; t < 4; t++)
        for (int i = checked_from[c][t]; i < taken[c][t].size(); i++)
          if (taken[c][t][i].taken_time > since && !taken[c][t][i].delivered) return 0;
    return 1;
  endfunction

  task automatic check_delivered(realtime since, inout int lost);
    realtime start = $realtime;

    while (!all_delivered(since) && $realtime - start < 20000.0) #100.0;
    for (int c = 0; c < 2; c++)
      for (int t = 0; t < 4; t++) begin
        for (int i = checked_from[c][t]; i < taken[c][t].size(); i++)
          if (taken[c][t][i].taken_time > since && !taken[c][t][i].delivered) begin
            lost++;
            fail($sformatf("channel %0d tone %0d: word %09h, taken at %.2f ns, never reached the DDS outputs", c, t,
                           taken[c][t][i].word, taken[c][t][i].taken_time));
          end
        checked_from[c][t] = taken[c][t].size();
      end
  endtask

  function automatic bit [35:0] unique_word(int c, int t, int serial);
    return envelope(c, t, serial & 32'h7FFF, (serial >> 15) ^ 16'hA5C3);
  endfunction

  task automatic start_for_words();
    power_up();
    for (int c = 0; c < 2; c++) configure(c, 0, 4'h0);
    start_channels(4'h3);
    fill_channels(4'h3);
    seq_manual = 1;
    dds_watch = 1;
  endtask

  task automatic judge_words(int least_refused, int least_taken, int lost);
    $display("words: %0d taken, %0d offers refused, %0d corrected words checked, %0d misplaced", words_taken,
             offers_refused, dds_checked, misplaced);
    judge("seq_refused_delivered", refused_delivered.num(), 0, offers_refused, least_refused);
    judge("seq_taken_lost", lost, 0, words_taken, least_taken);
    if (dds_checked < least_taken) fail($sformatf("only %0d corrected words checked", dds_checked));
  endtask

  // OFFERS AROUND A SEQUENCER RESET
  // A new word is offered at every edge, from an edge or more before seq_rst_n falls until well after
  // seq_ready has risen again. The FIFO is empty and every held word released when a trial begins.
  task automatic test_take();
    int      serial = 1;
    int      lost = 0;
    realtime reset_fell = 0;

    start_for_words();
    for (int i = 0; i < iterations; i++) begin
      int  lead = pick(1, 14);
      int  after = pick(20, 40);
      real fall_delay = pick_ns(0.1, 9.9);
      real hold = pick_ns(100.0, 150.0);

      fork
        begin
          repeat (lead + after) begin
            @(posedge seq_clk);
            #0.5;
            seq_valid = 1;
            seq_word = unique_word(pick(0, 1), pick(0, 3), serial++);
          end
          @(posedge seq_clk);
          #0.5;
          seq_valid = 0;
        end
        begin
          repeat (lead) @(posedge seq_clk);
          #(fall_delay);
          seq_rst_n = 0;
          reset_fell = $realtime;
          #(hold);
          seq_rst_n = 1;
        end
      join
      check_delivered(reset_fell, lost);
      #500.0;
      progress();
    end
    judge_words(iterations * 5, iterations * 10, lost);
  endtask

  // OFFERS THAT CHANGE OR FALL BEFORE THEY ARE TAKEN
  // Words for two channels, and a few for stopped channel 2, fill the FIFO, so offers meet seq_ready
  // low. At each edge an offer that was refused stands, changes or falls; a taken one changes or falls.
  task automatic test_churn();
    int serial = 1;
    int lost = 0;

    start_for_words();
    for (int i = 0; i < iterations; i++) begin
      int choice = pick(0, 9);

      @(posedge seq_clk);
      #0.5;
      if (choice >= 8) begin
        seq_valid = 0;
        seq_word = {36{1'b1}};
      end else if (choice >= 4 || !seq_valid || offer_taken) begin
        seq_valid = 1;
        seq_word = unique_word(pick(0, 9) == 0 ? 2 : pick(0, 1), pick(0, 3), serial++);
      end
      if (i % 1000 == 0) progress();
    end
    @(posedge seq_clk);
    #0.5;
    seq_valid = 0;
    check_delivered(0, lost);
    judge_words(iterations / 10, iterations / 10, lost);
  endtask
