// Predistortion of released envelope words, fixed latency of seven cycles.
module cal_ch_predistort #(
    parameter TONES = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  env_valid,
    input  wire [2:0]            env_tone,
    input  wire [14:0]           env_amplitude,
    input  wire [15:0]           env_phase,
    input  wire                  filling,
    output wire [TONES-1:0]      table_read,      // read of each table in this cycle
    output wire [7:0]            table_bin,
    output wire                  word_valid,      // released word at the input register
    output wire [2:0]            word_tone,
    output wire [14:0]           word_amplitude,
    output wire [9:0]            word_phase,      // phase bits [15:6]
    input  wire [32*TONES-1:0]   table_data,      // registered read data of every table
    output wire                  cmac_issue,
    output wire [14:0]           cmac_amplitude,
    output wire [15:0]           cmac_gain,
    input  wire [15:0]           cmac_result,     // (amplitude * gain) >> 15
    output reg                   dds_valid,
    output reg  [2:0]            dds_tone,
    output reg  [31:0]           dds_word,
    output wire                  busy
);

    // INPUT REGISTER
    reg        valid_1;
    reg [2:0]  tone_1;
    reg [14:0] amplitude_1;
    reg [15:0] phase_1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            tone_1 <= 3'd0;
            amplitude_1 <= 15'd0;
            phase_1 <= 16'd0;
        end else begin
            valid_1 <= env_valid && env_tone < TONES[2:0];
            tone_1 <= env_tone;
            amplitude_1 <= env_amplitude;
            phase_1 <= env_phase;
        end
    end

    // TABLE READ
    // A word that meets a fill has no table read and is dropped.
    wire live_1 = valid_1 && !filling;

    genvar t;
    generate
        for (t = 0; t < TONES; t = t + 1) begin : g_read
            assign table_read[t] = live_1 && tone_1 == t;
        end
    endgenerate

    assign table_bin = amplitude_1[14:7];
    assign word_valid = live_1;
    assign word_tone = tone_1;
    assign word_amplitude = amplitude_1;
    assign word_phase = phase_1[15:6];

    // WAIT FOR THE READ DATA
    reg             valid_2;
    reg [TONES-1:0] select_2;
    reg [14:0]      amplitude_2;
    reg [15:0]      phase_2;
    reg [2:0]       tone_2;
    reg             valid_3;
    reg [TONES-1:0] select_3;
    reg [14:0]      amplitude_3;
    reg [15:0]      phase_3;
    reg [2:0]       tone_3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
            select_2 <= {TONES{1'b0}};
            amplitude_2 <= 15'd0;
            phase_2 <= 16'd0;
            tone_2 <= 3'd0;
            valid_3 <= 1'b0;
            select_3 <= {TONES{1'b0}};
            amplitude_3 <= 15'd0;
            phase_3 <= 16'd0;
            tone_3 <= 3'd0;
        end else begin
            valid_2 <= live_1;
            select_2 <= table_read;
            amplitude_2 <= amplitude_1;
            phase_2 <= phase_1;
            tone_2 <= tone_1;
            valid_3 <= valid_2;
            select_3 <= select_2;
            amplitude_3 <= amplitude_2;
            phase_3 <= phase_2;
            tone_3 <= tone_2;
        end
    end

    // ENTRY SELECT
    reg [31:0] entry_3;
    integer    s;

    always @(*) begin
        entry_3 = 32'd0;
        for (s = 0; s < TONES; s = s + 1) begin
            entry_3 = entry_3 | ({32{select_3[s]}} & table_data[32*s +: 32]);
        end
    end

    assign cmac_issue = valid_3;
    assign cmac_amplitude = amplitude_3;
    assign cmac_gain = entry_3[31:16];

    // PHASE BESIDE THE CMAC
    reg        valid_4;
    reg [2:0]  tone_4;
    reg [15:0] phase_4;
    reg [15:0] correction_4;
    reg        valid_5;
    reg [2:0]  tone_5;
    reg [15:0] phase_5;
    reg        valid_6;
    reg [2:0]  tone_6;
    reg [15:0] phase_6;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_4 <= 1'b0;
            tone_4 <= 3'd0;
            phase_4 <= 16'd0;
            correction_4 <= 16'd0;
            valid_5 <= 1'b0;
            tone_5 <= 3'd0;
            phase_5 <= 16'd0;
            valid_6 <= 1'b0;
            tone_6 <= 3'd0;
            phase_6 <= 16'd0;
        end else begin
            valid_4 <= valid_3;
            tone_4 <= tone_3;
            phase_4 <= phase_3;
            correction_4 <= entry_3[15:0];
            valid_5 <= valid_4;
            tone_5 <= tone_4;
            phase_5 <= phase_4 + correction_4;
            valid_6 <= valid_5;
            tone_6 <= tone_5;
            phase_6 <= phase_5;
        end
    end

    // OUTPUT REGISTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dds_valid <= 1'b0;
            dds_tone <= 3'd0;
            dds_word <= 32'd0;
        end else begin
            dds_valid <= valid_6;
            dds_tone <= valid_6 ? tone_6 : 3'd0;
            dds_word <= valid_6 ? {cmac_result, phase_6} : 32'd0;
        end
    end

    assign busy = valid_1 || valid_2 || valid_3 || valid_4 || valid_5 || valid_6 || dds_valid;

endmodule
