// Envelope dispatcher: held word per channel and tone, released at the tone's frame slot.
module top_dispatcher #(
    parameter TONES = 4
) (
    input  wire                scan_en,
    input  wire                clk,
    input  wire                rst_n,
    input  wire [4:0]          frame_count,
    input  wire [3:0]          running,
    input  wire [3:0]          stop_begin,
    input  wire [3:0]          filling,
    input  wire [3:0]          fill_starting,

    input  wire                head_valid,
    input  wire [35:0]         head_word,
    output wire                head_pop,

    input  wire                drop_clear,
    output reg  [15:0]         drop_count,

    output reg  [3:0]          env_valid,
    output reg  [11:0]         env_tone,
    output reg  [59:0]         env_amplitude,
    output reg  [63:0]         env_phase
);

    localparam SPACING = 32 / TONES;
    localparam WORDS   = 4 * TONES;

    // HEAD DECODE
    wire [1:0]  head_channel   = head_word[35:34];
    wire [2:0]  head_tone      = head_word[33:31];
    wire [14:0] head_amplitude = head_word[30:16];
    wire [15:0] head_phase     = head_word[15:0];

    wire head_tone_valid = (head_tone < TONES);
    wire head_drop = head_valid & (~running[head_channel] | ~head_tone_valid);

    // RELEASE SLOT OF THE NEXT CYCLE
    wire [4:0] frame_next = frame_count + 5'd1;
    wire [TONES-1:0] slot_next;

    genvar t;
    generate
        for (t = 0; t < TONES; t = t + 1) begin : g_slot
            localparam integer SLOT = t * SPACING;

            assign slot_next[t] = (frame_next == SLOT[4:0]);
        end
    endgenerate

    // The filling flags come from the far corners of the channels, so they are registered first
    reg [3:0] filling_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filling_seen <= 4'd0;
        end else begin
            filling_seen <= filling;
        end
    end

    wire [3:0] fill_hold       = filling_seen | fill_starting;
    wire [3:0] release_allowed = running & ~stop_begin & ~fill_hold;

    // HELD WORDS
    reg  [WORDS-1:0] held_valid;
    reg  [WORDS-1:0] held_released;
    reg  [14:0]      held_amplitude [0:WORDS-1];
    reg  [15:0]      held_phase     [0:WORDS-1];
    wire [WORDS-1:0] move;
    wire [WORDS-1:0] release_word;

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_channel
            for (t = 0; t < TONES; t = t + 1) begin : g_tone
                localparam W = c * TONES + t;

                // During a fill a word replaces the held one at once, so it never blocks the FIFO head
                assign move[W] = head_valid & running[c] & (head_channel == c) & (head_tone == t)
                               & (~held_valid[W] | held_released[W] | fill_hold[c]);

                assign release_word[W] = slot_next[t] & held_valid[W] & release_allowed[c];

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        held_valid[W]    <= 1'b0;
                        held_released[W] <= 1'b0;
                    end else if (!running[c]) begin
                        held_valid[W]    <= 1'b0;
                        held_released[W] <= 1'b0;
                    end else if (move[W]) begin
                        held_valid[W]    <= 1'b1;
                        held_released[W] <= 1'b0;
                    end else if (release_word[W]) begin
                        held_released[W] <= 1'b1;
                    end
                end

                // A held word changes at most once a frame, so it has a clock gate instead of a hold mux
                wire word_clk;

                cal_clock_gate u_word_gate (
                    .clk         (clk),
                    .enable      (move[W]),
                    .test_enable (scan_en),
                    .gated_clk   (word_clk)
                );

                always @(posedge word_clk) begin
                    held_amplitude[W] <= head_amplitude;
                    held_phase[W]     <= head_phase;
                end

                // GATE CHECK
                always @(posedge clk) begin
                    if (rst_n && head_valid && running[c] && head_channel == c && head_tone == t
                        && (!held_valid[W] || held_released[W] || fill_hold[c])) begin
                        assert (move[W]);
                    end
                end
            end

            // ENVELOPE REGISTERS
            reg  [2:0]  release_tone;
            reg  [14:0] release_amplitude;
            reg  [15:0] release_phase;
            wire        release_channel = |release_word[c*TONES +: TONES];
            integer     k;

            always @(*) begin
                release_tone      = 3'd0;
                release_amplitude = 15'd0;
                release_phase     = 16'd0;
                for (k = 0; k < TONES; k = k + 1) begin
                    if (slot_next[k]) begin
                        release_tone      = k[2:0];
                        release_amplitude = held_amplitude[c*TONES+k];
                        release_phase     = held_phase[c*TONES+k];
                    end
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    env_valid[c] <= 1'b0;
                end else begin
                    env_valid[c] <= release_channel;
                end
            end

            // Loaded at the channel's release slots only, four cycles in 32
            wire envelope_clk;

            cal_clock_gate u_envelope_gate (
                .clk         (clk),
                .enable      (release_channel),
                .test_enable (scan_en),
                .gated_clk   (envelope_clk)
            );

            always @(posedge envelope_clk) begin
                env_tone[3*c +: 3]       <= release_tone;
                env_amplitude[15*c +: 15] <= release_amplitude;
                env_phase[16*c +: 16]     <= release_phase;
            end

            // GATE CHECK
            always @(posedge clk) begin
                if (rst_n && |release_word[c*TONES +: TONES]) begin
                    assert (release_channel);
                end
            end
        end
    endgenerate

    assign head_pop = head_drop | (|move);

    // DROP COUNTER
    // Counted a cycle after the drop, which keeps the head decode and the 16-bit carry apart
    reg dropped;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped    <= 1'b0;
            drop_count <= 16'd0;
        end else begin
            dropped <= head_drop;
            if (drop_clear) begin
                drop_count <= 16'd0;
            end else if (dropped && drop_count != 16'hFFFF) begin
                drop_count <= drop_count + 16'd1;
            end
        end
    end

endmodule
