// Residual capture into four SRAMs, single shot per channel, with host reads.
module top_capture (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         capture_clk,        // gated, for the SRAMs and their input registers
    input  wire [3:0]   running,
    input  wire [4:0]   frame_count,

    input  wire [3:0]   res_valid,
    input  wire [11:0]  res_tone,
    input  wire [115:0] res_word,

    input  wire [3:0]   arm,                // one-cycle pulse per channel
    input  wire         read_request,
    input  wire [1:0]   read_channel,
    input  wire [7:0]   read_index,
    output wire         read_done,
    output wire [31:0]  read_data,

    output wire [3:0]   capture_active,
    output wire [3:0]   capture_done,
    output wire [35:0]  capture_count,
    output wire         clock_request
);

    // HOST READ
    reg       read_pending;
    reg [1:0] read_channel_held;
    reg [7:0] read_index_held;
    reg       read_issued;
    reg       read_access;
    reg       read_returned;
    wire [3:0] write_now;

    wire read_now = read_pending & ~write_now[read_channel_held];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending      <= 1'b0;
            read_channel_held <= 2'd0;
            read_index_held   <= 8'd0;
            read_issued       <= 1'b0;
            read_access       <= 1'b0;
            read_returned     <= 1'b0;
        end else begin
            if (read_request) begin
                read_pending      <= 1'b1;
                read_channel_held <= read_channel;
                read_index_held   <= read_index;
            end else if (read_now) begin
                read_pending <= 1'b0;
            end
            read_issued   <= read_now;
            read_access   <= read_issued;
            read_returned <= read_access;
        end
    end

    // CAPTURE CHANNELS
    wire [31:0] sram_read_data [0:3];

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_channel
            reg        residual_valid;
            reg [31:0] residual;
            reg        armed;
            reg        frame_seen;              // a frame boundary since the arm
            reg        storing;
            reg        done;
            reg [8:0]  count;

            // Residuals masked by running
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    residual_valid <= 1'b0;
                end else begin
                    residual_valid <= res_valid[c] & running[c];
                end
            end

            always @(posedge clk) begin
                residual <= {res_tone[3*c +: 3], res_word[29*c +: 29]};
            end

            assign write_now[c] = residual_valid & (storing | (armed & frame_seen));

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    armed      <= 1'b0;
                    frame_seen <= 1'b0;
                    storing    <= 1'b0;
                    done       <= 1'b0;
                    count      <= 9'd0;
                end else if (arm[c]) begin
                    armed      <= 1'b1;
                    frame_seen <= 1'b0;
                    storing    <= 1'b0;
                    done       <= 1'b0;
                    count      <= 9'd0;
                end else if (write_now[c]) begin
                    armed      <= 1'b0;
                    frame_seen <= 1'b0;
                    storing    <= (count != 9'd255);
                    done       <= (count == 9'd255);
                    count      <= count + 9'd1;
                end else if (armed && frame_count == 5'd0) begin
                    frame_seen <= 1'b1;
                end
            end

            // SRAM INPUT REGISTERS
            reg        sram_enable;
            reg        sram_write;
            reg [7:0]  sram_address;
            reg [31:0] sram_data;

            always @(posedge capture_clk or negedge rst_n) begin
                if (!rst_n) begin
                    sram_enable <= 1'b0;
                    sram_write  <= 1'b0;
                end else begin
                    sram_enable <= write_now[c] | (read_now & (read_channel_held == c));
                    sram_write  <= write_now[c];
                end
            end

            always @(posedge capture_clk) begin
                sram_address <= write_now[c] ? count[7:0] : read_index_held;
                sram_data    <= residual;
            end

            cal_sram_256x32 u_sram (
                .clk        (capture_clk),
                .enable     (sram_enable),
                .write      (sram_write),
                .address    (sram_address),
                .write_data (sram_data),
                .read_data  (sram_read_data[c])
            );

            assign capture_active[c]       = armed | storing;
            assign capture_done[c]         = done;
            assign capture_count[9*c +: 9] = count;
        end
    endgenerate

    assign read_done = read_returned;
    assign read_data = sram_read_data[read_channel_held];

    // The gate opens a cycle after the request and must pass the SRAM edge and the read data edge
    assign clock_request = (|capture_active) | (|arm) | (|write_now)
                         | read_request | read_pending | read_issued;

endmodule
