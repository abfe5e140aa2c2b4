// Frame counter, window strobes and reference delay indexes of the channel.
module cal_ch_scheduler #(
    parameter TONES = 4
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire [8:0]         loop_delay,
    output reg                run,            // NCOs step, from the second cycle of the first running frame
    output reg                preload_step,   // one bit of the frame number, cycles 1 to 27 after reset
    output reg                preload_load,   // first cycle of the first running frame
    output reg  [4:0]         frame_index,    // frame number modulo 18
    output reg  [TONES-1:0]   write_strobe,   // release slot plus one
    output reg  [TONES-1:0]   read_strobe,    // three cycles before the last product of a window
    output reg  [TONES-1:0]   first,          // first product of a window at the integrator
    output wire [5*TONES-1:0] read_index      // delay line entry of the window that ends
);

    localparam SPACING = 32 / TONES;
    localparam DEPTH = 18;

    reg [TONES-1:0] last;    // last product of a window at the integrator

    // FRAME
    reg [4:0] frame;    // 0 in the first cycle after reset
    reg       preload;  // the frame after reset, before running

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame <= 5'd0;
            frame_index <= 5'd0;
        end else begin
            frame <= frame + 5'd1;
            if (frame == 5'd31) begin
                frame_index <= (frame_index == DEPTH - 1) ? 5'd0 : frame_index + 5'd1;
            end
        end
    end

    // NCO PRELOAD
    // The frame number bit of top frame count f is registered on entry, so it is used in cycle f+1
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            preload <= 1'b1;
            preload_step <= 1'b0;
            preload_load <= 1'b0;
            run <= 1'b0;
        end else begin
            preload_step <= preload & (frame <= 5'd26);
            preload_load <= preload & (frame == 5'd31);
            run <= run | preload_load;
            if (frame == 5'd31) begin
                preload <= 1'b0;
            end
        end
    end

    // WINDOW TIMING PER TONE
    // The sample of port cycle m0+j reaches the integrator in cycle j+4, and the
    // window of a word released in cycle r holds samples r+8+D to r+39+D.
    genvar t;
    generate
        for (t = 0; t < TONES; t = t + 1) begin : g_tone
            localparam integer SLOT_NUMBER = t * SPACING;
            localparam [9:0] SLOT = SLOT_NUMBER[9:0];

            reg [4:0] last_before;
            reg [4:0] read_before;
            reg [4:0] lag;

            wire [4:0] last_sum = SLOT[4:0] + loop_delay[4:0] + 5'd10;
            wire [4:0] read_sum = SLOT[4:0] + loop_delay[4:0] + 5'd7;
            // verilator lint_off UNUSEDSIGNAL
            wire [9:0] lag_sum = SLOT + {1'b0, loop_delay} + 10'd40;
            // verilator lint_on UNUSEDSIGNAL
            wire [5:0] index_difference = {1'b0, frame_index} - {1'b0, lag};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    last_before <= 5'd0;
                    read_before <= 5'd0;
                    lag <= 5'd0;
                    write_strobe[t] <= 1'b0;
                    read_strobe[t] <= 1'b0;
                    last[t] <= 1'b0;
                    first[t] <= 1'b0;
                end else begin
                    last_before <= last_sum;
                    read_before <= read_sum;
                    lag <= lag_sum[9:5];
                    write_strobe[t] <= (frame == SLOT[4:0]);
                    read_strobe[t] <= (frame == read_before);
                    last[t] <= (frame == last_before);
                    first[t] <= last[t];
                end
            end

            // Entry written in the frame of the release, lag frames back
            assign read_index[5*t +: 5] = index_difference[5]
                                        ? index_difference[4:0] + DEPTH[4:0]
                                        : index_difference[4:0];
        end
    endgenerate

endmodule
