package aom_model_pkg;

  import cal_model_pkg::*;

  // One AOM and photodiode: each tone's DDS word, after the transit delay, gives a beat at the tone's offset frequency.
  class aom_channel;
    bit closed_loop;
    int transit;
    real full_scale;            // ADC amplitude of one tone at saturation
    real knee;                  // DDS amplitude at which the response bends
    real phase_shift[TONES];    // radians
    real open_amplitude[TONES]; // open loop: fixed ADC amplitude of each beat
    real open_phase[TONES];
    int noise;                  // peak of uniform noise, in ADC steps
    bit [31:0] frequency[TONES];
    longint origin;             // the DDS runs from the core reset, so the beat phase counts from M0
    longint word_cycle[TONES][$];
    bit [31:0] word_value[TONES][$];

    function new();
      closed_loop = 0;
      transit = 0;
      full_scale = 400.0;
      knee = 45000.0;
      noise = 0;
      origin = 0;
      for (int t = 0; t < TONES; t++) begin
        phase_shift[t] = 0.0;
        open_amplitude[t] = 0.0;
        open_phase[t] = 0.0;
        frequency[t] = 0;
      end
    endfunction

    function void observe(int tone, bit [31:0] word, longint r);
      word_cycle[tone].push_back(r);
      word_value[tone].push_back(word);
      while (word_cycle[tone].size() > 40) begin
        void'(word_cycle[tone].pop_front());
        void'(word_value[tone].pop_front());
      end
    endfunction

    function void clear();
      for (int t = 0; t < TONES; t++) begin
        word_cycle[t].delete();
        word_value[t].delete();
      end
    endfunction

    function real response(real amplitude);
      return full_scale * $tanh(amplitude / knee);
    endfunction

    function real beat_phase(int tone, longint m);
      bit [63:0] product = 64'(frequency[tone]) * 64'(m - origin);
      return 2.0 * PI * real'(product[31:0]) / 4294967296.0;
    endfunction

    function int sample(longint m);
      real x = 0.0;
      int rounded;
      for (int t = 0; t < TONES; t++) begin
        if (closed_loop) begin
          for (int i = word_cycle[t].size() - 1; i >= 0; i--) begin
            longint age = m - transit - word_cycle[t][i];
            if (age < 0) continue;
            if (age < FRAME) begin
              bit [31:0] word = word_value[t][i];
              x += response(real'(word[31:16])) *
                   $cos(beat_phase(t, m) + 2.0 * PI * real'(word[15:0]) / 65536.0 + phase_shift[t]);
            end
            break;
          end
        end else if (open_amplitude[t] != 0.0) begin
          x += open_amplitude[t] * $cos(beat_phase(t, m) + open_phase[t]);
        end
      end
      if (noise > 0) x += real'(int'($urandom_range(2 * noise, 0)) - noise);
      rounded = int'($floor(x + 0.5));
      return int'(saturate(rounded, -2048, 2047));
    endfunction

  endclass

endpackage
