// Host access to the tables, one at a time, answered three cycles after its port cycle.
module cal_ch_host #(
    parameter TONES = 4
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire                request,
    input  wire                write,
    input  wire [2:0]          tone,
    input  wire [7:0]          bin,
    input  wire [31:0]         write_data,
    input  wire                filling,
    input  wire [TONES-1:0]    predistort_read,
    input  wire [32*TONES-1:0] table_data,
    output wire [TONES-1:0]    access,           // port cycle of the access, per table
    output reg                 access_write,
    output reg  [7:0]          access_bin,
    output reg  [31:0]         access_data,
    output reg                 done,
    output reg  [31:0]         read_data,
    output wire                busy
);

    reg             pending;
    reg [TONES-1:0] target;       // no bit set for a tone out of range
    reg             served_1;
    reg             served_2;

    // PORT CYCLE
    wire blocked = filling || |(target & predistort_read);
    wire serve = pending && !blocked;

    assign access = serve ? target : {TONES{1'b0}};

    genvar t;
    generate
        for (t = 0; t < TONES; t = t + 1) begin : g_target
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    target[t] <= 1'b0;
                end else if (request && !busy) begin
                    target[t] <= tone == t;
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else if (request && !busy) begin
            pending <= 1'b1;
        end else if (serve) begin
            pending <= 1'b0;
        end
    end

    // REQUEST WORD
    // Taken on a host request only, so its clock is gated
    wire request_load = request && !busy;
    wire request_clk;

    cal_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (request_load),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            access_write <= 1'b0;
            access_bin <= 8'd0;
            access_data <= 32'd0;
        end else begin
            access_write <= write;
            access_bin <= bin;
            access_data <= write_data;
        end
    end

    // GATE CHECK
    always @(posedge clk) begin
        if (rst_n && request && !busy) begin
            assert (request_load);
        end
    end

    // ANSWER
    reg [31:0] selected;
    integer    s;

    always @(*) begin
        selected = 32'd0;
        for (s = 0; s < TONES; s = s + 1) begin
            selected = selected | ({32{target[s]}} & table_data[32*s +: 32]);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            served_1 <= 1'b0;
            served_2 <= 1'b0;
            done <= 1'b0;
            read_data <= 32'd0;
        end else begin
            served_1 <= serve;
            served_2 <= served_1;
            done <= served_2;
            read_data <= (served_2 && !access_write) ? selected : 32'd0;
        end
    end

    assign busy = pending || served_1 || served_2;

endmodule
