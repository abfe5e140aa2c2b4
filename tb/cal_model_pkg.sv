package cal_model_pkg;

  localparam int TONES = 4;
  localparam int BINS = 256;
  localparam int FRAME = 32;
  localparam int SLOT = FRAME / TONES;
  localparam int LMS_LANDING = 24;
  localparam int NEW_AFTER = 2;                 // updates of windows ending this long after an apply use the new set
  localparam int ARRIVAL_MAX = 5 * FRAME;       // sequencer port to dispatcher behind a full FIFO
  localparam int SET_SIZE = 16;
  localparam int HISTORY = 96;
  localparam int VARIANTS = 20;
  localparam bit [31:0] UNITY_ENTRY = 32'h8000_0000;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam real PI = 3.14159265358979323846;

  localparam int SETTINGS_OLD = 0;
  localparam int SETTINGS_NEW = 1;
  localparam int SETTINGS_EITHER = 2;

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

  function automatic void rotate(longint acc_i, longint acc_q, int phase, output longint re, output longint imaginary);
    longint is = acc_i >>> 11;
    longint qs = acc_q >>> 11;
    int index = (phase >> 6) & 1023;
    longint c = cosine(index);
    longint s = sine(index);
    re = (is * c + qs * s) >>> 11;
    imaginary = (qs * c - is * s) >>> 11;
  endfunction

  function automatic longint amplitude_error(int amplitude, int scale, longint re);
    return ((longint'(amplitude) * scale) >> 15) - re;
  endfunction

  function automatic bit [28:0] residual_word(longint error, longint imaginary);
    return {14'(saturate(error, -8192, 8191)), 15'(saturate(imaginary, -16384, 16383))};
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
    longint dds_cycle;
    longint first;              // first sample cycle
    longint acc_i;
    longint acc_q;
    bit unseen;                 // released as the channel stopped, its dds word masked
  } window_t;

  typedef struct {
    longint last;               // last sample cycle of the window
    int tone;
    int amplitude;
    bit [31:0] word;            // capture word
    bit [31:0] other;           // the word with the other SCALE, where either may apply
    longint error;
    longint imaginary;
    bit maybe;                  // may be absent from the capture
  } residual_t;

  // settings that each update reads
  typedef struct {
    int scale;
    int gain_step;
    int phase_step;
    bit lms_enable;
  } settings_t;

  typedef struct {
    longint error;
    longint imaginary;
    int gain_step;
    int phase_step;
    bit enable;
  } update_t;

  function automatic bit same_update(update_t a, update_t b);
    return a.error == b.error && a.imaginary == b.imaginary && a.gain_step == b.gain_step &&
           a.phase_step == b.phase_step && a.enable == b.enable;
  endfunction

  function automatic bit [31:0] apply_update(bit [31:0] entry, update_t update);
    if (!update.enable) return entry;
    return lms_step(entry, update.error, update.imaginary, update.gain_step, update.phase_step);
  endfunction

  // ONE CHANNEL

  class channel_model;
    int channel;
    longint origin;             // port cycle M0 of the NCO phase
    bit alive;
    string failure;
    int words_checked;
    bit last_taken;             // the last dds word was a new word
    int reads_checked;
    int unknown_bins;

    // taken at the start
    bit [31:0] frequency[TONES];
    int loop_delay;

    // read by each update, and changed by a commit that applies in a cycle from change_low to change_high
    settings_t settings[TONES];
    settings_t old_settings[TONES];
    longint change_low;
    longint change_high;

    // Each entry is a set of values it may hold. A count of 0 means unknown, and undefined means not written since
    // the core reset.
    bit [31:0] value[TONES][BINS][SET_SIZE];
    int count[TONES][BINS];
    bit undefined[TONES][BINS];

    // changes to entries, newest last, for reads that race them
    int h_tone[HISTORY];
    int h_bin[HISTORY];
    longint h_low[HISTORY];
    longint h_high[HISTORY];
    longint h_split[HISTORY];   // fill: predistortion reads before this see the prior value only
    bit h_fill[HISTORY];
    bit h_lms[HISTORY];
    update_t h_update[HISTORY][VARIANTS];
    int h_variants[HISTORY];
    bit [31:0] h_value[HISTORY][SET_SIZE];
    int h_count[HISTORY];
    bit h_undefined[HISTORY];
    int h_next;
    int h_used;
    bit [31:0] fill_value[TONES][BINS][SET_SIZE];
    int fill_count[TONES][BINS];
    bit fill_undefined[TONES][BINS];

    bit held_valid[TONES];
    int held_amplitude[TONES];
    int held_phase[TONES];
    bit stopped_valid[TONES];   // held words as the last stop found them
    int stopped_amplitude[TONES];
    int stopped_phase[TONES];
    longint last_dds[TONES];
    word_t pending[$];
    window_t windows[$];
    residual_t residuals[$];

    // channel state seen from the bench
    longint fill_low;
    longint fill_certain_low;
    longint fill_certain_high;
    longint fill_high;
    longint fill_write_low[$];  // FILL writes that ended OKAY, from address phase to end
    longint fill_write_high[$];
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
      origin = 0;
      loop_delay = 0;
      latency = 8;
      change_low = -1;
      change_high = -1;
      for (int t = 0; t < TONES; t++) begin
        frequency[t] = 0;
        settings[t] = '{0, 0, 0, 0};
        old_settings[t] = settings[t];
        held_valid[t] = 0;
        held_amplitude[t] = 0;
        held_phase[t] = 0;
        stopped_valid[t] = 0;
        stopped_amplitude[t] = 0;
        stopped_phase[t] = 0;
        last_dds[t] = -1;
        for (int b = 0; b < BINS; b++) begin
          count[t][b] = 0;
          undefined[t][b] = 1;
          fill_count[t][b] = 0;
          fill_undefined[t][b] = 1;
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
      copy.origin = origin;
      copy.alive = alive;
      copy.failure = failure;
      copy.words_checked = words_checked;
      copy.reads_checked = reads_checked;
      copy.unknown_bins = unknown_bins;
      copy.frequency = frequency;
      copy.loop_delay = loop_delay;
      copy.settings = settings;
      copy.old_settings = old_settings;
      copy.change_low = change_low;
      copy.change_high = change_high;
      // loops, not whole-array copies, which the simulator would unroll into a very long function
      for (int t = 0; t < TONES; t++)
        for (int b = 0; b < BINS; b++) begin
          copy.count[t][b] = count[t][b];
          copy.undefined[t][b] = undefined[t][b];
          copy.fill_count[t][b] = fill_count[t][b];
          copy.fill_undefined[t][b] = fill_undefined[t][b];
          for (int i = 0; i < count[t][b]; i++) copy.value[t][b][i] = value[t][b][i];
          for (int i = 0; i < fill_count[t][b]; i++) copy.fill_value[t][b][i] = fill_value[t][b][i];
        end
      copy.h_tone = h_tone;
      copy.h_bin = h_bin;
      copy.h_low = h_low;
      copy.h_high = h_high;
      copy.h_split = h_split;
      copy.h_fill = h_fill;
      copy.h_lms = h_lms;
      copy.h_variants = h_variants;
      copy.h_undefined = h_undefined;
      for (int k = 0; k < HISTORY; k++) begin
        copy.h_count[k] = h_count[k];
        for (int i = 0; i < SET_SIZE; i++) copy.h_value[k][i] = h_value[k][i];
        for (int i = 0; i < VARIANTS; i++) copy.h_update[k][i] = h_update[k][i];
      end
      copy.h_next = h_next;
      copy.h_used = h_used;
      copy.held_valid = held_valid;
      copy.held_amplitude = held_amplitude;
      copy.held_phase = held_phase;
      copy.stopped_valid = stopped_valid;
      copy.stopped_amplitude = stopped_amplitude;
      copy.stopped_phase = stopped_phase;
      copy.last_dds = last_dds;
      copy.pending = pending;
      copy.windows = windows;
      copy.residuals = residuals;
      copy.fill_low = fill_low;
      copy.fill_certain_low = fill_certain_low;
      copy.fill_certain_high = fill_certain_high;
      copy.fill_high = fill_high;
      copy.fill_write_low = fill_write_low;
      copy.fill_write_high = fill_write_high;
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
      undefined[tone][bin] = 0;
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

    function int undefined_entries();
      int total = 0;
      for (int t = 0; t < TONES; t++)
        for (int b = 0; b < BINS; b++) total += undefined[t][b];
      return total;
    endfunction

    function void record(int tone, int bin, longint low, longint high, bit fill, bit lms, update_t variants[$]);
      int slot = h_next;
      h_tone[slot] = tone;
      h_bin[slot] = bin;
      h_low[slot] = low;
      h_high[slot] = high;
      h_split[slot] = low;
      h_fill[slot] = fill;
      h_lms[slot] = lms;
      h_variants[slot] = variants.size();
      foreach (variants[i]) h_update[slot][i] = variants[i];
      if (!fill) begin
        h_count[slot] = count[tone][bin];
        h_undefined[slot] = undefined[tone][bin];
        for (int i = 0; i < SET_SIZE; i++) h_value[slot][i] = value[tone][bin][i];
      end
      h_next = (h_next + 1) % HISTORY;
      if (h_used < HISTORY) h_used++;
    endfunction

    // Values the entry may hold at some cycle from read_low to read_high; unknown when any value is possible, and
    // undefined_seen when a possible state is one left by the core reset. A predistortion read never meets a fill in
    // progress, since its release would have waited.
    function void possible(int tone, int bin, longint read_low, longint read_high, bit predistortion,
                           ref bit [31:0] found[$], output bit unknown, output bit undefined_seen);
      bit [31:0] current[$];
      int current_count = count[tone][bin];
      bit current_undefined = undefined[tone][bin];
      unknown = 0;
      undefined_seen = 0;
      found.delete();
      for (int i = 0; i < current_count; i++) current.push_back(value[tone][bin][i]);
      for (int back = 1; back <= h_used; back++) begin
        int slot = (h_next - back + HISTORY) % HISTORY;
        bit [31:0] prior[$];
        int prior_count;
        longint low;
        if (!h_fill[slot] && (h_tone[slot] != tone || h_bin[slot] != bin)) continue;
        if (h_high[slot] < read_low) break;
        low = (h_fill[slot] && predistortion) ? h_split[slot] : h_low[slot];
        if (low <= read_high) begin
          foreach (current[i]) found.push_back(current[i]);
          if (current_count == 0) unknown = 1;
          if (current_undefined) undefined_seen = 1;
        end
        prior_count = h_fill[slot] ? fill_count[tone][bin] : h_count[slot];
        for (int i = 0; i < prior_count; i++)
          prior.push_back(h_fill[slot] ? fill_value[tone][bin][i] : h_value[slot][i]);
        current = prior;
        current_count = prior_count;
        current_undefined = h_fill[slot] ? fill_undefined[tone][bin] : h_undefined[slot];
      end
      foreach (current[i]) found.push_back(current[i]);
      if (current_count == 0) unknown = 1;
      if (current_undefined) undefined_seen = 1;
    endfunction

    // CONFIGURATION AND STATE

    function void start(longint frame_origin);
      origin = frame_origin;
      windows.delete();
      pending.delete();
      for (int t = 0; t < TONES; t++) begin
        held_valid[t] = 0;
        stopped_valid[t] = 0;
        last_dds[t] = -1;
      end
      stop_low = -1;
      stop_high = -1;
      fill_low = -1;
      fill_certain_low = -1;
      fill_certain_high = -1;
      fill_high = -1;
      fill_write_low.delete();
      fill_write_high.delete();
      change_low = -1;
      change_high = -1;
      for (int t = 0; t < TONES; t++) old_settings[t] = settings[t];
    endfunction

    // A commit may change the settings read by each update, and its apply comes no earlier than low
    function void settings_announce(settings_t next[TONES], longint low);
      old_settings = settings;
      settings = next;
      change_low = low;
      change_high = NEVER;
    endfunction

    function void settings_applied(longint low, longint high);
      if (change_low < 0) return;
      if (low > change_low) change_low = low;
      change_high = high;
    endfunction

    function void settings_withdrawn();
      if (change_low < 0) return;
      settings = old_settings;
      change_low = -1;
      change_high = -1;
    endfunction

    function int settings_for(longint last);
      if (change_low < 0 || last >= change_high + NEW_AFTER) return SETTINGS_NEW;
      if (last <= change_low - LMS_LANDING) return SETTINGS_OLD;
      return SETTINGS_EITHER;
    endfunction

    function void stop_begin(longint low);
      stop_low = low;
      stop_high = NEVER;
    endfunction

    function void stop_end(longint high);
      stop_high = high;
      stopped_valid = held_valid;
      stopped_amplitude = held_amplitude;
      stopped_phase = held_phase;
      pending.delete();
      for (int t = 0; t < TONES; t++) held_valid[t] = 0;
    endfunction

    // After a core reset every entry is undefined and nothing in flight survives
    function void forget_tables();
      for (int t = 0; t < TONES; t++) begin
        held_valid[t] = 0;
        for (int b = 0; b < BINS; b++) begin
          count[t][b] = 0;
          undefined[t][b] = 1;
        end
      end
      h_used = 0;
      h_next = 0;
      windows.delete();
      pending.delete();
      residuals.delete();
      fill_low = -1;
      fill_certain_low = -1;
      fill_certain_high = -1;
      fill_high = -1;
      fill_write_low.delete();
      fill_write_high.delete();
      stop_low = -1;
      stop_high = -1;
      change_low = -1;
      change_high = -1;
    endfunction

    function void fill_begin(longint low);
      if (fill_low < 0 || fill_high < low) fill_low = low;
      fill_certain_high = -1;
      fill_high = -1;
    endfunction

    function void fill_accepted(longint low, longint high);
      update_t none[$];
      for (int t = 0; t < TONES; t++)
        for (int b = 0; b < BINS; b++) begin
          fill_count[t][b] = count[t][b];
          fill_undefined[t][b] = undefined[t][b];
          for (int i = 0; i < SET_SIZE; i++) fill_value[t][b][i] = value[t][b][i];
          set_known(t, b, UNITY_ENTRY);
        end
      record(0, 0, fill_low, high + BINS, 1, 0, none);
      h_split[(h_next - 1 + HISTORY) % HISTORY] = low + BINS + 1;
      fill_certain_low = high;
      fill_certain_high = low + BINS - 1;
      fill_high = high + BINS;
      fill_write_low.push_back(low);
      fill_write_high.push_back(high);
      if (fill_write_low.size() > 4) begin
        void'(fill_write_low.pop_front());
        void'(fill_write_high.pop_front());
      end
    endfunction

    function void fill_refused();
      fill_low = -1;
      fill_certain_low = -1;
      fill_certain_high = -1;
      fill_high = -1;
    endfunction

    // A release in this cycle would fall inside a fill that had surely reached the core and not yet ended.
    function bit release_held_back(longint release_cycle);
      foreach (fill_write_low[k])
        if (release_cycle >= fill_write_high[k] && release_cycle <= fill_write_low[k] + BINS - 1) return 1;
      return 0;
    endfunction

    // A word taken at the port in cycle accepted may reach the dispatcher while the channel fills (may), or surely
    // does (must).
    function bit arrives_in_fill(longint accepted, bit must);
      foreach (fill_write_low[k]) begin
        if (must) begin
          if (accepted >= fill_write_high[k] && accepted + ARRIVAL_MAX <= fill_write_low[k] + BINS) return 1;
        end else if (accepted + ARRIVAL_MAX >= fill_write_low[k] && accepted <= fill_write_high[k] + BINS + 2) begin
          return 1;
        end
      end
      if (!must && fill_low >= 0 && fill_high < 0 && accepted + ARRIVAL_MAX >= fill_low) return 1;
      return 0;
    endfunction

    // While the channel fills, a later word of the tone replaces a held word that was never released
    function bit replaced(int index, bit must);
      for (int j = index + 1; j < pending.size(); j++)
        if (pending[j].tone == pending[index].tone && arrives_in_fill(pending[j].accepted, must)) return 1;
      return 0;
    endfunction

    // Host write of an entry that ended OKAY; the LMS of windows around it may or may not have landed on it.
    function void host_write(int tone, int bin, bit [31:0] entry, longint low, longint high, bit maybe = 0);
      bit [31:0] outcome[$];
      int later[$];
      update_t none[$];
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
            for (int i = 0; i < size; i++)
              for (int v = 0; v < h_variants[slot]; v++) begin
                bit [31:0] next = apply_update(outcome[i], h_update[slot][v]);
                bit seen = 0;
                foreach (outcome[j]) if (outcome[j] == next) seen = 1;
                if (!seen) outcome.push_back(next);
              end
          end
        end
      end
      record(tone, bin, low, high, 0, 0, none);
      set_known(tone, bin, outcome[0]);
      for (int i = 1; i < outcome.size(); i++) set_add(tone, bin, outcome[i]);

      // windows that ended after the access, already counted, read the new value: their changes are made again after it
      foreach (later[k]) begin
        int slot = later[k];
        int size = count[tone][bin];
        bit [31:0] current[$];
        update_t variants[$];
        for (int v = 0; v < h_variants[slot]; v++) variants.push_back(h_update[slot][v]);
        for (int i = 0; i < size; i++) current.push_back(value[tone][bin][i]);
        record(tone, bin, h_low[slot], h_high[slot], 0, 1, variants);
        if (size > 0) begin
          bit first = 1;
          foreach (current[i])
            foreach (variants[v]) begin
              bit [31:0] next = apply_update(current[i], variants[v]);
              if (first) set_known(tone, bin, next);
              else set_add(tone, bin, next);
              first = 0;
            end
        end
      end
    endfunction

    // Host read that ended OKAY with data, served some time from low to high.
    function bit host_read(int tone, int bin, bit [31:0] data, longint low, longint high, output string text);
      bit [31:0] found[$];
      bit unknown;
      bit undefined_seen;
      bit hit = 0;
      possible(tone, bin, low, high, 0, found, unknown, undefined_seen);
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

    function bit fits(int tone, int amplitude, int phase, bit [31:0] observed, longint read_cycle,
                      output bit unknown, output bit undefined_seen);
      bit [31:0] found[$];
      possible(tone, amplitude >> 7, read_cycle, read_cycle, 1, found, unknown, undefined_seen);
      if (unknown) return 1;
      foreach (found[i]) if (predistort(amplitude, found[i], phase) == observed) return 1;
      return 0;
    endfunction

    // A corrected word of tone in cycle r. Finds the word released and opens its window.
    function void dds_word(int tone, bit [31:0] observed, longint r);
      longint release_cycle = r - latency;
      longint read_cycle = release_cycle + 1;
      int chosen = -2;
      bit unknown;
      bit undefined_seen;
      bit chosen_undefined = 0;
      bit any_unknown = 0;
      bit held_undefined = 0;
      int first_pending = -1;
      bit first_undefined = 0;
      string text;
      if (release_held_back(release_cycle)) begin
        fail($sformatf("channel %0d tone %0d cycle %0d: dds word %08h released in cycle %0d, while the channel fills",
                       channel, tone, r, observed, release_cycle));
        return;
      end
      for (int i = 0; i < pending.size(); i++) begin
        if (pending[i].tone != tone) continue;
        if (pending[i].accepted >= read_cycle - 1) break;
        if (fits(tone, pending[i].amplitude, pending[i].phase, observed, read_cycle, unknown, undefined_seen)) begin
          if (first_pending < 0) begin
            first_pending = i;
            first_undefined = undefined_seen;
          end
          if (!unknown) begin
            chosen = i;
            chosen_undefined = undefined_seen;
            break;
          end
          any_unknown = 1;
        end
        if (!pending[i].maybe_lost && !replaced(i, 0)) break;
      end
      if (chosen == -2 && held_valid[tone]) begin
        if (fits(tone, held_amplitude[tone], held_phase[tone], observed, read_cycle, unknown, undefined_seen)) begin
          held_undefined = undefined_seen;
          if (!unknown) begin
            chosen = -1;
            chosen_undefined = undefined_seen;
          end else any_unknown = 1;
        end
      end
      if (chosen == -2 && any_unknown) begin
        // An entry of unknown value: keep the held word when there is one, else take the next
        if (held_valid[tone]) begin
          chosen = -1;
          chosen_undefined = held_undefined;
        end else if (first_pending >= 0) begin
          chosen = first_pending;
          chosen_undefined = first_undefined;
        end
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
      if (chosen_undefined) begin
        int amplitude = chosen >= 0 ? pending[chosen].amplitude : held_amplitude[tone];
        fail($sformatf("channel %0d tone %0d cycle %0d: dds word %08h was corrected with bin %0d, undefined since the core reset",
                       channel, tone, r, observed, amplitude >> 7));
        return;
      end
      if (chosen >= 0 && replaced(chosen, 1)) begin
        fail($sformatf("channel %0d tone %0d cycle %0d: dds word %08h is the word a=%04h p=%04h taken in cycle %0d, which a later word replaced during the fill",
                       channel, tone, r, observed, pending[chosen].amplitude, pending[chosen].phase, pending[chosen].accepted));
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
      last_dds[tone] = r;
      begin
        window_t window;
        window.tone = tone;
        window.amplitude = held_amplitude[tone];
        window.phase = held_phase[tone];
        window.dds_cycle = r;
        window.first = r + loop_delay;
        window.acc_i = 0;
        window.acc_q = 0;
        window.unseen = 0;
        windows.push_back(window);
      end
    endfunction

    // A word released just before running fell leaves no dds word, since the top masks it, but its window may
    // still update the table. The held word, or the next one, may have been released.
    function void unseen_releases(longint m);
      if (stop_low < 0 || m < stop_low || m > stop_high + latency) return;
      for (int t = 0; t < TONES; t++) begin
        window_t window;
        if (((m - origin - SLOT * t - latency) & (FRAME - 1)) != 0 || last_dds[t] == m) continue;
        window.tone = t;
        window.dds_cycle = m;
        window.first = m + loop_delay;
        window.acc_i = 0;
        window.acc_q = 0;
        window.unseen = 1;
        if (held_valid[t] || stopped_valid[t]) begin
          window.amplitude = held_valid[t] ? held_amplitude[t] : stopped_amplitude[t];
          window.phase = held_valid[t] ? held_phase[t] : stopped_phase[t];
          windows.push_back(window);
        end
        foreach (pending[i])
          if (pending[i].tone == t) begin
            if (pending[i].accepted < m - latency - 1) begin
              window.amplitude = pending[i].amplitude;
              window.phase = pending[i].phase;
              windows.push_back(window);
            end
            break;
          end
      end
    endfunction

    function string describe(int tone, int amplitude, int phase, longint read_cycle);
      bit [31:0] found[$];
      bit unknown;
      bit undefined_seen;
      string text = $sformatf(", bin %0d holds", amplitude >> 7);
      possible(tone, amplitude >> 7, read_cycle, read_cycle, 1, found, unknown, undefined_seen);
      if (undefined_seen) text = {text, " an undefined value"};
      else if (unknown) text = {text, " anything"};
      foreach (found[i]) text = {text, $sformatf(" %08h (gives %08h)", found[i], predistort(amplitude, found[i], phase))};
      for (int back = 1; back <= h_used && back <= 12; back++) begin
        int slot = (h_next - back + HISTORY) % HISTORY;
        if (h_fill[slot] || (h_tone[slot] == tone && h_bin[slot] == amplitude >> 7)) begin
          text = {text, $sformatf(" [%s %0d..%0d", h_fill[slot] ? "fill" : h_lms[slot] ? "lms" : "host", h_low[slot], h_high[slot])};
          if (h_lms[slot] && h_variants[slot] > 0)
            text = {text, $sformatf(" E %0d Im %0d", h_update[slot][0].error, h_update[slot][0].imaginary)};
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
      unseen_releases(m);
      for (int i = 0; i < windows.size(); i++) begin
        int index;
        if (windows[i].first > m) continue;
        index = nco_index(frequency[windows[i].tone], m - origin);
        windows[i].acc_i += longint'(x) * cosine(index);
        windows[i].acc_q -= longint'(x) * sine(index);
        if (m == windows[i].first + FRAME - 1) begin
          window_end(windows[i], m);
          windows.delete(i);
          i--;
        end
      end
    endfunction

    // Each field of the settings is taken from the old or the new set on its own
    function void settings_choices(int tone, int mode, ref settings_t choices[$]);
      settings_t first = mode == SETTINGS_OLD ? old_settings[tone] : settings[tone];
      settings_t second = old_settings[tone];
      choices.delete();
      choices.push_back(first);
      if (mode != SETTINGS_EITHER) return;
      for (int field = 0; field < 4; field++) begin
        int size = choices.size();
        for (int i = 0; i < size; i++) begin
          settings_t other = choices[i];
          bit differs = 0;
          case (field)
            0: begin differs = other.scale != second.scale; other.scale = second.scale; end
            1: begin differs = other.gain_step != second.gain_step; other.gain_step = second.gain_step; end
            2: begin differs = other.phase_step != second.phase_step; other.phase_step = second.phase_step; end
            default: begin differs = other.lms_enable != second.lms_enable; other.lms_enable = second.lms_enable; end
          endcase
          if (differs) choices.push_back(other);
        end
      end
    endfunction

    function void window_end(window_t window, longint last);
      residual_t entry;
      int tone = window.tone;
      int bin = window.amplitude >> 7;
      bit give = 1;
      bit maybe = 0;
      bit update_maybe = 0;
      int mode = settings_for(last);
      settings_t choices[$];
      update_t variants[$];
      bit any_enable = 0;
      longint re, imaginary, error;
      rotate(window.acc_i, window.acc_q, window.phase, re, imaginary);
      settings_choices(tone, mode, choices);
      error = amplitude_error(window.amplitude, choices[0].scale, re);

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
      if (window.unseen) begin
        give = 0;
        update_maybe = 1;
      end

      if (give) begin
        entry.last = last;
        entry.tone = tone;
        entry.amplitude = window.amplitude;
        entry.word = {3'(tone), residual_word(error, imaginary)};
        entry.other = entry.word;
        foreach (choices[i]) begin
          bit [31:0] word = {3'(tone), residual_word(amplitude_error(window.amplitude, choices[i].scale, re), imaginary)};
          if (word != entry.word) entry.other = word;
        end
        entry.error = error;
        entry.imaginary = imaginary;
        entry.maybe = maybe;
        residuals.push_back(entry);
      end
      if (stop_low >= 0 && last >= stop_low) give = 1;
      if (window.unseen && fill_low >= 0 && last >= fill_low && (fill_high < 0 || last <= fill_high)) give = 0;
      if (!give) return;

      foreach (choices[i]) begin
        update_t variant;
        bit seen = 0;
        variant.error = amplitude_error(window.amplitude, choices[i].scale, re);
        variant.imaginary = imaginary;
        variant.gain_step = choices[i].gain_step;
        variant.phase_step = choices[i].phase_step;
        variant.enable = choices[i].lms_enable;
        if (!variant.enable) begin
          variant.error = 0;
          variant.imaginary = 0;
          variant.gain_step = 0;
          variant.phase_step = 0;
        end
        any_enable |= variant.enable;
        foreach (variants[k]) if (same_update(variants[k], variant)) seen = 1;
        if (!seen) variants.push_back(variant);
      end
      if (!any_enable) return;
      if (update_maybe) variants.push_back('{0, 0, 0, 0, 0});
      if (undefined[tone][bin]) begin
        fail($sformatf("channel %0d tone %0d: LMS update of bin %0d for the window ending in cycle %0d has an undefined base",
                       channel, tone, bin, last));
        return;
      end
      begin
        int prior = count[tone][bin];
        bit [31:0] outcome[$];
        for (int i = 0; i < prior; i++)
          foreach (variants[v]) outcome.push_back(apply_update(value[tone][bin][i], variants[v]));
        record(tone, bin, last + 1, last + LMS_LANDING, 0, 1, variants);
        if (prior != 0) begin
          set_known(tone, bin, outcome[0]);
          for (int i = 1; i < outcome.size(); i++) set_add(tone, bin, outcome[i]);
        end
      end
    endfunction

    // CAPTURE

    // Residuals of a capture that began at residual start; words[i] must follow them in order.
    function bit capture_matches(int start, ref bit [31:0] words[$], input int length, output string text,
                                 ref int matched[$]);
      int next = start;
      matched.delete();
      for (int i = 0; i < length; i++) begin
        while (next < residuals.size() && residuals[next].maybe && residuals[next].word != words[i] &&
               residuals[next].other != words[i]) next++;
        if (next >= residuals.size()) begin
          text = $sformatf("capture %0d word %0d: %08h, the model has no more residuals", channel, i, words[i]);
          return 0;
        end
        if (residuals[next].word != words[i] && residuals[next].other != words[i]) begin
          text = $sformatf("capture %0d word %0d: %08h, model %08h (tone %0d, window ending in cycle %0d)",
                           channel, i, words[i], residuals[next].word, residuals[next].tone, residuals[next].last);
          if (residuals[next].other != residuals[next].word) text = {text, $sformatf(" or %08h", residuals[next].other)};
          return 0;
        end
        matched.push_back(next);
        next++;
      end
      return 1;
    endfunction

  endclass

endpackage
