// DDS words registered at the east end, masked by the channel running status.
module top_dds_out (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [3:0]   running,
    input  wire [3:0]   channel_valid,
    input  wire [11:0]  channel_tone,
    input  wire [127:0] channel_word,
    output reg  [3:0]   dds_valid,
    output reg  [11:0]  dds_tone,
    output reg  [127:0] dds_word
);

    wire [3:0] valid = channel_valid & running;

    integer c;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dds_valid <= 4'd0;
            dds_tone  <= 12'd0;
            dds_word  <= 128'd0;
        end else begin
            dds_valid <= valid;
            for (c = 0; c < 4; c = c + 1) begin
                dds_tone[3*c +: 3]  <= valid[c] ? channel_tone[3*c +: 3] : 3'd0;
                dds_word[32*c +: 32] <= valid[c] ? channel_word[32*c +: 32] : 32'd0;
            end
        end
    end

endmodule
