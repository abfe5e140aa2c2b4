// Configuration bank: shadow registers in hclk and their active copies in core.
module top_config_bank #(
    parameter TONES   = 4,
    parameter CHANNEL = 0,                  // 4 for the global bank
    parameter BITS    = (CHANNEL == 4) ? 4 : 9 + 57 * TONES
) (
    input  wire            scan_en,
    input  wire            hclk,
    input  wire            hclk_rst_n,
    input  wire            write_enable,
    input  wire [11:2]     write_address,
    input  wire [31:0]     write_data,
    input  wire [11:2]     read_address,
    output wire [31:0]     read_data,       // zero unless this bank is addressed

    input  wire            core_clk,
    input  wire            core_rst_n,
    input  wire            apply,
    output reg  [BITS-1:0] active
);

    // Field offsets of a channel bank
    localparam FREQUENCY  = 9 + TONES;
    localparam SCALE      = FREQUENCY + 32 * TONES;
    localparam GAIN_STEP  = SCALE + 16 * TONES;
    localparam PHASE_STEP = GAIN_STEP + 4 * TONES;

    wire [BITS-1:0] shadow;

    // The read word is kept as a net, so that synthesis builds each bank's read mux beside its own
    // shadows. Merged across the banks, it drew about 170 wires through each foot of the arm.
    (* keep *) reg [31:0] read_word;

    assign read_data = read_word;

    wire [11:0] write_byte = {write_address, 2'b00};
    wire [11:0] read_byte  = {read_address, 2'b00};

    generate
        if (CHANNEL == 4) begin : g_global

            // SHADOW WRITE
            reg [3:0] shadow_enable;

            always @(posedge hclk or negedge hclk_rst_n) begin
                if (!hclk_rst_n) begin
                    shadow_enable <= 4'd0;
                end else if (write_enable && write_byte == 12'h004) begin
                    shadow_enable <= write_data[3:0];
                end
            end

            assign shadow = shadow_enable;

            // READ BACK
            always @(*) begin
                read_word = 32'd0;
                if (read_byte == 12'h004) begin
                    read_word[3:0] = shadow;
                end
            end

        end else begin : g_channel
            localparam [3:0] BASE = CHANNEL + 1;

            wire             write_hit = write_enable && (write_byte[11:8] == BASE);
            wire             read_hit  = (read_byte[11:8] == BASE);
            wire [TONES-1:0] write_frequency;
            wire [TONES-1:0] write_scale;
            wire [TONES-1:0] write_step;
            wire [TONES-1:0] read_frequency;
            wire [TONES-1:0] read_scale;
            wire [TONES-1:0] read_step;
            integer          t;

            genvar g;
            for (g = 0; g < TONES; g = g + 1) begin : g_tone
                localparam [7:0] FIELD = 8'h10 + 8'h10 * g;

                assign write_frequency[g] = (write_byte[7:0] == FIELD);
                assign write_scale[g]     = (write_byte[7:0] == FIELD + 8'h04);
                assign write_step[g]      = (write_byte[7:0] == FIELD + 8'h08);
                assign read_frequency[g]  = (read_byte[7:0] == FIELD);
                assign read_scale[g]      = (read_byte[7:0] == FIELD + 8'h04);
                assign read_step[g]       = (read_byte[7:0] == FIELD + 8'h08);
            end

            // SHADOW WRITE
            // The frequency and scale words of a tone load on their own AHB writes only, so each has
            // a clock gate instead of a hold mux; the narrow fields keep theirs.
            reg [8:0]          shadow_delay;
            reg [TONES-1:0]    shadow_enable;
            reg [4*TONES-1:0]  shadow_gain_step;
            reg [4*TONES-1:0]  shadow_phase_step;
            reg [31:0]         shadow_frequency [0:TONES-1];
            reg [15:0]         shadow_scale [0:TONES-1];

            always @(posedge hclk or negedge hclk_rst_n) begin
                if (!hclk_rst_n) begin
                    shadow_delay <= 9'd0;
                    shadow_enable <= {TONES{1'b0}};
                    shadow_gain_step <= {4*TONES{1'b0}};
                    shadow_phase_step <= {4*TONES{1'b0}};
                end else if (write_hit) begin
                    if (write_byte[7:0] == 8'h00) begin
                        shadow_delay <= write_data[8:0];
                    end
                    if (write_byte[7:0] == 8'h04) begin
                        shadow_enable <= write_data[TONES-1:0];
                    end
                    for (t = 0; t < TONES; t = t + 1) begin
                        if (write_step[t]) begin
                            shadow_gain_step[4 * t +: 4]  <= write_data[3:0];
                            shadow_phase_step[4 * t +: 4] <= write_data[7:4];
                        end
                    end
                end
            end

            for (g = 0; g < TONES; g = g + 1) begin : g_word
                wire frequency_load = write_hit && write_frequency[g];
                wire scale_load     = write_hit && write_scale[g];
                wire frequency_clk;
                wire scale_clk;

                cal_clock_gate u_frequency_gate (
                    .clk         (hclk),
                    .enable      (frequency_load),
                    .test_enable (scan_en),
                    .gated_clk   (frequency_clk)
                );

                cal_clock_gate u_scale_gate (
                    .clk         (hclk),
                    .enable      (scale_load),
                    .test_enable (scan_en),
                    .gated_clk   (scale_clk)
                );

                always @(posedge frequency_clk or negedge hclk_rst_n) begin
                    if (!hclk_rst_n) begin
                        shadow_frequency[g] <= 32'd0;
                    end else begin
                        shadow_frequency[g] <= write_data;
                    end
                end

                always @(posedge scale_clk or negedge hclk_rst_n) begin
                    if (!hclk_rst_n) begin
                        shadow_scale[g] <= 16'd0;
                    end else begin
                        shadow_scale[g] <= write_data[15:0];
                    end
                end

                assign shadow[FREQUENCY + 32 * g +: 32] = shadow_frequency[g];
                assign shadow[SCALE + 16 * g +: 16]     = shadow_scale[g];
                assign shadow[GAIN_STEP + 4 * g +: 4]   = shadow_gain_step[4 * g +: 4];
                assign shadow[PHASE_STEP + 4 * g +: 4]  = shadow_phase_step[4 * g +: 4];

                // GATE CHECK
                always @(posedge hclk) begin
                    if (hclk_rst_n && write_hit && write_frequency[g]) begin
                        assert (frequency_load);
                    end
                    if (hclk_rst_n && write_hit && write_scale[g]) begin
                        assert (scale_load);
                    end
                end
            end

            assign shadow[8:0]        = shadow_delay;
            assign shadow[9 +: TONES] = shadow_enable;

            // READ BACK
            always @(*) begin
                read_word = 32'd0;
                if (read_hit) begin
                    if (read_byte[7:0] == 8'h00) begin
                        read_word[8:0] = shadow[8:0];
                    end
                    if (read_byte[7:0] == 8'h04) begin
                        read_word[TONES-1:0] = shadow[9 +: TONES];
                    end
                    for (t = 0; t < TONES; t = t + 1) begin
                        if (read_frequency[t]) begin
                            read_word = shadow[FREQUENCY + 32 * t +: 32];
                        end
                        if (read_scale[t]) begin
                            read_word[15:0] = shadow[SCALE + 16 * t +: 16];
                        end
                        if (read_step[t]) begin
                            read_word[3:0] = shadow[GAIN_STEP + 4 * t +: 4];
                            read_word[7:4] = shadow[PHASE_STEP + 4 * t +: 4];
                        end
                    end
                end
            end

        end
    endgenerate

    // ACTIVE COPY
    // Shadows are held still from the commit write until the acknowledge, so one edge copies them.
    // A channel bank copies on a commit only, so its clock is gated.
    generate
        if (CHANNEL == 4) begin : g_global_active
            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    active <= {BITS{1'b0}};
                end else if (apply) begin
                    active <= shadow;
                end
            end
        end else begin : g_channel_active
            wire active_load = apply;
            wire active_clk;

            cal_clock_gate u_active_gate (
                .clk         (core_clk),
                .enable      (active_load),
                .test_enable (scan_en),
                .gated_clk   (active_clk)
            );

            always @(posedge active_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    active <= {BITS{1'b0}};
                end else begin
                    active <= shadow;
                end
            end

            // GATE CHECK
            always @(posedge core_clk) begin
                if (core_rst_n && apply) begin
                    assert (active_load);
                end
            end
        end
    endgenerate

endmodule
