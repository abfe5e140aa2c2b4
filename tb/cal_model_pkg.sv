package cal_model_pkg;

  localparam int TONES = 4;
  localparam int BINS = 256;
  localparam int FRAME = 32;
  localparam int SLOT = FRAME / TONES;
  localparam int LMS_LANDING = 24;
  localparam int SET_SIZE = 16;
  localparam int HISTORY = 96;
  localparam bit [31:0] UNITY_ENTRY = 32'h8000_0000;
  localparam real PI = 3.14159265358979323846;

  // ARITHMETIC

  int sine_quarter[256];

  function automatic void init_sine_table();
    for (int k = 0; k < 256; k++)
      sine_quarter[k] = int'($floor(2047.0 * $sin(2.0 * PI * (k + 0.5) / 1024.0) + 0.5));
  endfunction

  function automatic int sine(int index);
    int k = index & 255;
    case ((index >> 8) & 3)
      0: return sine_quarter[k];
      1: return sine_quarter[255 - k];
      2: return -sine_quarter[k];
      default: return -sine_quarter[255 - k];
    endcase
  endfunction

  function automatic int cosine(int index);
    return sine((index + 256) & 1023);
  endfunction

  function automatic int nco_index(bit [31:0] frequency, longint cycles);
    bit [63:0] product = 64'(frequency) * 64'(cycles);
    return int'(product[31:22]);
  endfunction

  function automatic longint saturate(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic bit [31:0] predistort(int amplitude, bit [31:0] entry, int phase);
    longint product = longint'(amplitude) * longint'(entry[31:16]);
    bit [15:0] corrected_amplitude = 16'(product >> 15);
    bit [15:0] corrected_phase = 16'(phase + int'(entry[15:0]));
    return {corrected_amplitude, corrected_phase};
  endfunction

  function automatic bit [31:0] lms_step(bit [31:0] entry, longint error, longint imaginary, int gain_step, int phase_step);
    longint gain = longint'(entry[31:16]) + (error >>> gain_step);
    longint correction = longint'(entry[15:0]) - (imaginary >>> phase_step);
    gain = saturate(gain, 0, 65535);
    return {16'(gain), 16'(correction)};
  endfunction

  function automatic void residual(longint acc_i, longint acc_q, int amplitude, int phase, int scale,
                                   output longint error, output longint imaginary, output bit [28:0] word);
    longint is = acc_i >>> 11;
    longint qs = acc_q >>> 11;
    int index = (phase >> 6) & 1023;
    longint c = cosine(index);
    longint s = sine(index);
    longint re = (is * c + qs * s) >>> 11;
    imaginary = (qs * c - is * s) >>> 11;
    error = ((longint'(amplitude) * scale) >> 15) - re;
    word = {14'(saturate(error, -8192, 8191)), 15'(saturate(imaginary, -16384, 16383))};
  endfunction

  // RECORDS

  typedef struct {
    int tone;
    int amplitude;
    int phase;
    longint accepted;           // core cycle of the sequencer handshake
    bit maybe_lost;             // a FIFO reset may have removed it
  } word_t;

  typedef struct {
    int tone;
    int amplitude;
    int phase;
    longint dds_cycle;            // dds cycle of the word
    longint first;              // first sample cycle
    longint acc_i;
    longint acc_q;
  } window_t;

  typedef struct {
    longint last;               // last sample cycle of the window
    int tone;
    int amplitude;
    bit [31:0] word;            // capture word
    longint error;
    longint imaginary;
    bit maybe;                  // may be absent from the capture
  } residual_t;

  // ONE CHANNEL, ONE CANDIDATE START FRAME

  class channel_model;
    int channel;
    longint frame_zero;
    bit alive;
    string failure;
    int words_checked;
    bit last_taken;             // the last dds word was a new word
    int reads_checked;
    int unknown_bins;

    bit [31:0] frequency[TONES];
    int scale[TONES];
    int gain_step[TONES];
    int phase_step[TONES];
    bit lms_enable[TONES];
    bit lms_uncertain[TONES];
    int loop_delay;

    // each entry is a set of values it may hold; a count of 0 means unknown
    bit [31:0] value[TONES][BINS][SET_SIZE];
    int count[TONES][BINS];

    // changes to entries, newest last, for reads that race them
    int h_tone[HISTORY];
    int h_bin[HISTORY];
    longint h_low[HISTORY];
    longint h_high[HISTORY];
    bit h_fill[HISTORY];
    bit h_lms[HISTORY];
    longint h_error[HISTORY];
    longint h_imaginary[HISTORY];
    int h_gain_step[HISTORY];
    int h_phase_step[HISTORY];
    bit [31:0] h_value[HISTORY][SET_SIZE];
    int h_count[HISTORY];
    int h_next;
    int h_used;
    bit [31:0] fill_value[TONES][BINS][SET_SIZE];
    int fill_count[TONES][BINS];

    bit held_valid[TONES];
    int held_amplitude[TONES];
    int held_phase[TONES];
    word_t pending[$];
    window_t windows[$];
    residual_t residuals[$];

    // channel state seen from the bench
    longint fill_low;
    longint fill_certain_low;
    longint fill_certain_high;
    longint fill_high;
    longint stop_low;
    longint stop_high;
    longint latency;

    function new(int channel_index);
      channel = channel_index;
      alive = 1;
      failure = "";
      words_checked = 0;
      last_taken = 0;
      reads_checked = 0;
      unknown_bins = 0;
      frame_zero = 0;
      loop_delay = 0;
      latency = 8;
      for (int t = 0; t < TONES; t++) begin
        frequency[t] = 0;
        scale[t] = 0;
        gain_step[t] = 0;
        phase_step[t] = 0;
        lms_enable[t] = 0;
        lms_uncertain[t] = 0;
        held_valid[t] = 0;
        held_amplitude[t] = 0;
        held_phase[t] = 0;
        for (int b = 0; b < BINS; b++) begin
          count[t][b] = 0;
          fill_count[t][b] = 0;
        end
      end
      h_next = 0;
      h_used = 0;
      fill_low = -1;
      fill_certain_low = -1;
      fill_certain_high = -1;
      fill_high = -1;
      stop_low = -1;
      stop_high = -1;
    endfunction

    function channel_model clone();
      channel_model copy = new(channel);
      copy.frame_zero = frame_zero;
      copy.alive = alive;
      copy.failure = failure;
      copy.words_checked = words_checked;
      copy.reads_checked = reads_checked;
      copy.unknown_bins = unknown_bins;
      copy.frequency = frequency;
      copy.scale = scale;
      copy.gain_step = gain_step;
      copy.phase_step = phase_step;
      copy.lms_enable = lms_enable;
      copy.lms_uncertain = lms_uncertain;
      copy.loop_delay = loop_delay;
      // loops, not whole-array copies, which the simulator would unroll into a very long function
      for (int t = 0; t < TONES; t++)
        for (int b = 0; b < BINS; b++) begin
          copy.count[t][b] = count[t][b];
          copy.fill_count[t][b] = fill_count[t][b];
          for (int i = 0; i < count[t][b]; i++) copy.value[t][b][i] = value[t][b][i];
          for (int i = 0; i < fill_count[t][b]; i++) copy.fill_value[t][b][i] = fill_value[t][b][i];
        end
      copy.h_tone = h_tone;
      copy.h_bin = h_bin;
      copy.h_low = h_low;
      copy.h_high = h_high;
      copy.h_fill = h_fill;
      copy.h_lms = h_lms;
      copy.h_error = h_error;
      copy.h_imaginary = h_imaginary;
      copy.h_gain_step = h_gain_step;
      copy.h_phase_step = h_phase_step;
      for (int k = 0; k < HISTORY; k++) begin
        copy.h_count[k] = h_count[k];
        for (int i = 0; i < SET_SIZE; i++) copy.h_value[k][i] = h_value[k][i];
      end
      copy.h_next = h_next;
      copy.h_used = h_used;
      copy.held_valid = held_valid;
      copy.held_amplitude = held_amplitude;
      copy.held_phase = held_phase;
      copy.pending = pending;
      copy.windows = windows;
      copy.residuals = residuals;
      copy.fill_low = fill_low;
      copy.fill_certain_low = fill_certain_low;
      copy.fill_certain_high = fill_certain_high;
      copy.fill_high = fill_high;
      copy.stop_low = stop_low;
      copy.stop_high = stop_high;
      copy.latency = latency;
      return copy;
    endfunction

    function void fail(string text);
      if (alive) failure = text;
      alive = 0;
    endfunction

    // SETS

    function void set_known(int tone, int bin, bit [31:0] entry);
      value[tone][bin][0] = entry;
      count[tone][bin] = 1;
    endfunction

    function bit set_has(int tone, int bin, bit [31:0] entry);
      if (count[tone][bin] == 0) return 1;
      for (int i = 0; i < count[tone][bin]; i++)
        if (value[tone][bin][i] == entry) return 1;
      return 0;
    endfunction

    function void set_add(int tone, int bin, bit [31:0] entry);
      if (count[tone][bin] == 0 || set_has(tone, bin, entry)) return;
      if (count[tone][bin] == SET_SIZE) begin
        count[tone][bin] = 0;
        unknown_bins++;
        return;
      end
      value[tone][bin][count[tone][bin]] = entry;
      count[tone][bin]++;
    endfunction

    function void record(int tone, int bin, longint low, longint high, bit fill, bit lms,
                         longint error, longint imaginary, int gs, int ps);
      int slot = h_next;
      h_tone[slot] = tone;
      h_bin[slot] = bin;
      h_low[slot] = low;
      h_high[slot] = high;
      h_fill[slot] = fill;
      h_lms[slot] = lms;
      h_error[slot] = error;
      h_imaginary[slot] = imaginary;
      h_gain_step[slot] = gs;
      h_phase_step[slot] = ps;
      if (!fill) begin
        h_count[slot] = count[tone][bin];
        for (int i = 0; i < SET_SIZE; i++) h_value[slot][i] = value[tone][bin][i];
      end
      h_next = (h_next + 1) % HISTORY;
      if (h_used < HISTORY) h_used++;
    endfunction

    // Values the entry may hold at some cycle from read_low to read_high; unknown when any value is possible.
    function void possible(int tone, int bin, longint read_low, longint read_high,
                           ref bit [31:0] found[$], output bit unknown);
      bit [31:0] current[$];
      int current_count = count[tone][bin];
      unknown = 0;
      found.delete();
      for (int i = 0; i < current_count; i++) current.push_back(value[tone][bin][i]);
      if (current_count == 0) unknown = 1;
      for (int back = 1; back <= h_used; back++) begin
        int slot = (h_next - back + HISTORY) % HISTORY;
        bit [31:0] prior[$];
        int prior_count;
        if (!h_fill[slot] && (h_tone[slot] != tone || h_bin[slot] != bin)) continue;
        if (h_high[slot] < read_low) break;
        prior_count = h_fill[slot] ? fill_count[tone][bin] : h_count[slot];
        for (int i = 0; i < prior_count; i++)
          prior.push_back(h_fill[slot] ? fill_value[tone][bin][i] : h_value[slot][i]);
        if (h_low[slot] <= read_high) begin
          foreach (current[i]) found.push_back(current[i]);
          if (current_count == 0) unknown = 1;
        end
        current = prior;
        current_count = prior_count;
        if (current_count == 0) unknown = 1;
      end
      foreach (current[i]) found.push_back(current[i]);
    endfunction

    // CONFIGURATION AND STATE

    function void start(longint zero);
      frame_zero = zero;
      windows.delete();
      pending.delete();
      for (int t = 0; t < TONES; t++) held_valid[t] = 0;
      stop_low = -1;
      stop_high = -1;
      fill_low = -1;
      fill_certain_low = -1;
      fill_certain_high = -1;
      fill_high = -1;
    endfunction

    function void stop_begin(longint low);
      stop_low = low;
      stop_high = 64'h3fff_ffff_ffff_ffff;
    endfunction

    function void stop_end(longint high);
      stop_high = high;
      pending.delete();
      for (int t = 0; t < TONES; t++) held_valid[t] = 0;
    endfunction

    // The channel is reset at cycle when: windows in progress are lost, and table writes still in flight may be lost.
    function void interrupt(longint when);
      for (int back = 1; back <= h_used; back++) begin
        int slot = (h_next - back + HISTORY) % HISTORY;
        if (h_fill[slot] || !h_lms[slot]) continue;
        if (h_high[slot] < when) break;
        for (int i = 0; i < h_count[slot]; i++) set_add(h_tone[slot], h_bin[slot], h_value[slot][i]);
        if (h_count[slot] == 0) count[h_tone[slot]][h_bin[slot]] = 0;
      end
      windows.delete();
      pending.delete();
      for (int t = 0; t < TONES; t++) held_valid[t] = 0;
    endfunction

    function void fill_begin(longint low);
      if (fill_low < 0 || fill_high < low) fill_low = low;
      fill_certain_high = -1;
      fill_high = -1;
    endfunction

    function void fill_accepted(longint low, longint high);
      for (int t = 0; t < TONES; t++)
        for (int b = 0; b < BINS; b++) begin
          fill_count[t][b] = count[t][b];
          for (int i = 0; i < SET_SIZE; i++) fill_value[t][b][i] = value[t][b][i];
          set_known(t, b, UNITY_ENTRY);
        end
      record(0, 0, fill_low, high + BINS, 1, 0, 0, 0, 0, 0);
      fill_certain_low = high;
      fill_certain_high = low + BINS - 1;
      fill_high = high + BINS;
    endfunction

    function void fill_refused();
      fill_low = -1;
      fill_certain_low = -1;
      fill_certain_high = -1;
      fill_high = -1;
    endfunction

    // Host write of an entry that ended OKAY; the LMS of windows around it may or may not have landed on it.
    function void host_write(int tone, int bin, bit [31:0] entry, longint low, longint high, bit maybe = 0);
      bit [31:0] outcome[$];
      int later[$];
      outcome.push_back(entry);
      if (maybe && count[tone][bin] == 0) return;
      if (maybe)
        for (int i = 0; i < count[tone][bin]; i++) outcome.push_back(value[tone][bin][i]);

      // LMS of windows that ended from 24 cycles before the access to its end may or may not have read the new value
      for (int back = h_used; back >= 1; back--) begin
        int slot = (h_next - back + HISTORY) % HISTORY;
        if (!h_fill[slot] && h_lms[slot] && h_tone[slot] == tone && h_bin[slot] == bin && h_low[slot] - 1 >= low - LMS_LANDING) begin
          if (h_low[slot] - 1 >= high) later.push_back(slot);
          else begin
            int size = outcome.size();
            for (int i = 0; i < size; i++) begin
              bit [31:0] next = lms_step(outcome[i], h_error[slot], h_imaginary[slot], h_gain_step[slot], h_phase_step[slot]);
              bit seen = 0;
              foreach (outcome[j]) if (outcome[j] == next) seen = 1;
              if (!seen) outcome.push_back(next);
            end
          end
        end
      end
      record(tone, bin, low, high, 0, 0, 0, 0, 0, 0);
      set_known(tone, bin, outcome[0]);
      for (int i = 1; i < outcome.size(); i++) set_add(tone, bin, outcome[i]);

      // windows that ended after the access, already counted, read the new value: their changes are made again after it
      foreach (later[k]) begin
        int slot = later[k];
        longint error = h_error[slot];
        longint imaginary = h_imaginary[slot];
        int gs = h_gain_step[slot];
        int ps = h_phase_step[slot];
        int size = count[tone][bin];
        bit [31:0] current[$];
        for (int i = 0; i < size; i++) current.push_back(value[tone][bin][i]);
        record(tone, bin, h_low[slot], h_high[slot], 0, 1, error, imaginary, gs, ps);
        if (size > 0) begin
          set_known(tone, bin, lms_step(current[0], error, imaginary, gs, ps));
          for (int i = 1; i < size; i++) set_add(tone, bin, lms_step(current[i], error, imaginary, gs, ps));
        end
      end
    endfunction

    // Host read that ended OKAY with data, served some time from low to high.
    function bit host_read(int tone, int bin, bit [31:0] data, longint low, longint high, output string text);
      bit [31:0] found[$];
      bit unknown;
      bit hit = 0;
      possible(tone, bin, low, high, found, unknown);
      foreach (found[i]) if (found[i] == data) hit = 1;
      reads_checked++;
      if (hit || unknown) return 1;
      text = $sformatf("channel %0d tone %0d bin %0d read %08h, model holds", channel, tone, bin, data);
      foreach (found[i]) text = {text, $sformatf(" %08h", found[i])};
      return 0;
    endfunction

    // SEQUENCER WORDS AND DDS WORDS

    function void word_sent(int tone, int amplitude, int phase, longint accepted, bit maybe_lost = 0);
      word_t entry;
      entry.tone = tone;
      entry.amplitude = amplitude;
      entry.phase = phase;
      entry.accepted = accepted;
      entry.maybe_lost = maybe_lost;
      pending.push_back(entry);
    endfunction

    function void words_may_be_lost();
      foreach (pending[i]) pending[i].maybe_lost = 1;
    endfunction

    function bit fits(int tone, int amplitude, int phase, bit [31:0] observed, longint read_cycle, output bit unknown);
      bit [31:0] found[$];
      possible(tone, amplitude >> 7, read_cycle, read_cycle, found, unknown);
      if (unknown) return 1;
      foreach (found[i]) if (predistort(amplitude, found[i], phase) == observed) return 1;
      return 0;
    endfunction

    // A corrected word of tone in cycle r. Finds the word released and opens its window.
    function void dds_word(int tone, bit [31:0] observed, longint r);
      longint read_cycle = r - latency + 1;
      int chosen = -2;
      bit unknown;
      bit any_unknown = 0;
      int first_pending = -1;
      string text;
      for (int i = 0; i < pending.size(); i++) begin
        if (pending[i].tone != tone) continue;
        if (first_pending < 0) first_pending = i;
        if (pending[i].accepted >= read_cycle - 1) break;
        if (fits(tone, pending[i].amplitude, pending[i].phase, observed, read_cycle, unknown)) begin
          if (!unknown) begin
            chosen = i;
            break;
          end
          any_unknown = 1;
        end
        if (!pending[i].maybe_lost) break;
      end
      if (chosen == -2 && held_valid[tone]) begin
        if (fits(tone, held_amplitude[tone], held_phase[tone], observed, read_cycle, unknown)) begin
          if (!unknown) chosen = -1;
          else any_unknown = 1;
        end
      end
      if (chosen == -2 && any_unknown) begin
        // An entry of unknown value: keep the held word when there is one, else take the next
        if (held_valid[tone]) chosen = -1;
        else if (first_pending >= 0) chosen = first_pending;
      end
      if (chosen == -2) begin
        text = $sformatf("channel %0d tone %0d cycle %0d: dds word %08h matches no word;", channel, tone, r, observed);
        if (held_valid[tone]) text = {text, $sformatf(" held a=%04h p=%04h%s", held_amplitude[tone], held_phase[tone],
                                                      describe(tone, held_amplitude[tone], held_phase[tone], read_cycle))};
        for (int i = 0; i < pending.size() && i < 24; i++)
          if (pending[i].tone == tone)
            text = {text, $sformatf("; next a=%04h p=%04h taken in cycle %0d%s", pending[i].amplitude, pending[i].phase,
                                    pending[i].accepted, describe(tone, pending[i].amplitude, pending[i].phase, read_cycle))};
        fail(text);
        return;
      end
      last_taken = chosen >= 0;
      if (chosen >= 0) begin
        held_valid[tone] = 1;
        held_amplitude[tone] = pending[chosen].amplitude;
        held_phase[tone] = pending[chosen].phase;
        for (int i = chosen; i >= 0; i--)
          if (pending[i].tone == tone) pending.delete(i);
      end
      words_checked++;
      begin
        window_t window;
        window.tone = tone;
        window.amplitude = held_amplitude[tone];
        window.phase = held_phase[tone];
        window.dds_cycle = r;
        window.first = r + loop_delay;
        window.acc_i = 0;
        window.acc_q = 0;
        windows.push_back(window);
      end
    endfunction

    function string describe(int tone, int amplitude, int phase, longint read_cycle);
      bit [31:0] found[$];
      bit unknown;
      string text = $sformatf(", bin %0d holds", amplitude >> 7);
      possible(tone, amplitude >> 7, read_cycle, read_cycle, found, unknown);
      if (unknown) text = {text, " anything"};
      foreach (found[i]) text = {text, $sformatf(" %08h (gives %08h)", found[i], predistort(amplitude, found[i], phase))};
      for (int back = 1; back <= h_used && back <= 12; back++) begin
        int slot = (h_next - back + HISTORY) % HISTORY;
        if (h_fill[slot] || (h_tone[slot] == tone && h_bin[slot] == amplitude >> 7)) begin
          text = {text, $sformatf(" [%s %0d..%0d", h_fill[slot] ? "fill" : h_lms[slot] ? "lms" : "host", h_low[slot], h_high[slot])};
          if (h_lms[slot]) text = {text, $sformatf(" E %0d Im %0d", h_error[slot], h_imaginary[slot])};
          if (!h_fill[slot]) begin
            text = {text, " from"};
            for (int i = 0; i < h_count[slot]; i++) text = {text, $sformatf(" %08h", h_value[slot][i])};
          end
          text = {text, "]"};
        end
      end
      return text;
    endfunction

    // SAMPLES AND WINDOWS

    function void sample(longint m, int x);
      for (int i = 0; i < windows.size(); i++) begin
        int index;
        if (windows[i].first > m) continue;
        index = nco_index(frequency[windows[i].tone], m - frame_zero);
        windows[i].acc_i += longint'(x) * cosine(index);
        windows[i].acc_q -= longint'(x) * sine(index);
        if (m == windows[i].first + FRAME - 1) begin
          window_end(windows[i], m);
          windows.delete(i);
          i--;
        end
      end
    endfunction

    function void window_end(window_t window, longint last);
      residual_t entry;
      bit [28:0] word;
      int tone = window.tone;
      int bin = window.amplitude >> 7;
      bit give = 1;
      bit maybe = 0;
      bit update_maybe = 0;
      longint error, imaginary;
      residual(window.acc_i, window.acc_q, window.amplitude, window.phase, scale[tone], error, imaginary, word);

      // fill in progress: nothing, or maybe nothing near its uncertain ends
      if (fill_low >= 0) begin
        if (fill_high < 0) begin
          if (last >= fill_low) begin
            maybe = 1;
            update_maybe = 1;
          end
        end else if (last >= fill_low && last <= fill_high) begin
          if (last >= fill_certain_low && last <= fill_certain_high) give = 0;
          else begin
            maybe = 1;
            update_maybe = 1;
          end
        end
      end
      if (stop_low >= 0 && last >= stop_low) begin
        if (last > stop_high) give = 0;
        maybe = 1;
        update_maybe = 1;
      end

      if (give) begin
        entry.last = last;
        entry.tone = tone;
        entry.amplitude = window.amplitude;
        entry.word = {3'(tone), word};
        entry.error = error;
        entry.imaginary = imaginary;
        entry.maybe = maybe;
        residuals.push_back(entry);
      end
      if (stop_low >= 0 && last >= stop_low) give = 1;
      if (give && (lms_enable[tone] || lms_uncertain[tone])) begin
        bit uncertain = update_maybe || lms_uncertain[tone];
        int prior = count[tone][bin];
        bit [31:0] outcome[$];
        for (int i = 0; i < prior; i++) begin
          if (uncertain) outcome.push_back(value[tone][bin][i]);
          outcome.push_back(lms_step(value[tone][bin][i], error, imaginary, gain_step[tone], phase_step[tone]));
        end
        record(tone, bin, last + 1, last + LMS_LANDING, 0, 1, error, imaginary, gain_step[tone], phase_step[tone]);
        if (prior != 0) begin
          set_known(tone, bin, outcome[0]);
          for (int i = 1; i < outcome.size(); i++) set_add(tone, bin, outcome[i]);
        end
      end
    endfunction

    // CAPTURE

    // Residuals of a capture that began at the tone 0 residual at start; words[i] must follow them in order.
    function bit capture_matches(int start, ref bit [31:0] words[$], input int length, output string text,
                                 ref int matched[$]);
      int next = start;
      matched.delete();
      for (int i = 0; i < length; i++) begin
        while (next < residuals.size() && residuals[next].maybe && residuals[next].word != words[i]) next++;
        if (next >= residuals.size()) begin
          text = $sformatf("capture %0d word %0d: %08h, the model has no more residuals", channel, i, words[i]);
          return 0;
        end
        if (residuals[next].word != words[i]) begin
          text = $sformatf("capture %0d word %0d: %08h, model %08h (tone %0d, window ending in cycle %0d)",
                           channel, i, words[i], residuals[next].word, residuals[next].tone, residuals[next].last);
          return 0;
        end
        matched.push_back(next);
        next++;
      end
      return 1;
    endfunction

  endclass

endpackage
