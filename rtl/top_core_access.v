// Host access to core state: four-phase handshake from hclk, served in core.
module top_core_access (
    input  wire         scan_en,

    // HCLK SIDE
    input  wire         hclk,
    input  wire         hclk_rst_n,
    input  wire         core_ready,         // core out of reset, seen in hclk
    input  wire         access_start,
    input  wire [17:2]  access_address,
    input  wire         access_write,
    input  wire [31:0]  access_write_data,
    output wire         access_busy,
    output wire         access_done,        // one hclk cycle, with error and read data
    output wire         access_error,
    output wire [31:0]  access_read_data,

    // CORE SIDE
    input  wire         clk,
    input  wire         rst_n,
    input  wire [3:0]   running,
    input  wire [3:0]   filling,
    input  wire [3:0]   capture_active,
    input  wire [3:0]   capture_done,
    input  wire [35:0]  capture_count,
    input  wire [15:0]  drop_count,
    output reg          drop_clear,
    output reg  [3:0]   capture_arm,

    output reg  [3:0]   tbl_request,
    output reg          tbl_write,
    output reg  [2:0]   tbl_tone,
    output reg  [7:0]   tbl_bin,
    output reg  [31:0]  tbl_write_data,
    input  wire [3:0]   tbl_done,
    input  wire [127:0] tbl_read_data,
    output reg  [3:0]   tbl_fill,
    output wire [3:0]   channel_busy,       // table access or fill start in flight
    output wire [3:0]   fill_starting,

    output reg          capture_read_request,
    output reg  [1:0]   capture_read_channel,
    output reg  [7:0]   capture_read_index,
    input  wire         capture_read_done,
    input  wire [31:0]  capture_read_data
);

    // HCLK REQUEST AND PAYLOAD
    reg         request;
    reg  [17:2] address;
    reg         write;
    reg  [31:0] write_data;
    wire        acknowledge_hclk;

    always @(posedge hclk or negedge hclk_rst_n) begin
        if (!hclk_rst_n) begin
            request <= 1'b0;
        end else if (!core_ready || acknowledge_hclk) begin
            request <= 1'b0;
        end else if (access_start) begin
            request <= 1'b1;
        end
    end

    // Taken at the start of an access only, so its clock is gated
    wire request_load = access_start;
    wire request_clk;

    cal_clock_gate u_request_gate (
        .clk         (hclk),
        .enable      (request_load),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        address    <= access_address;
        write      <= access_write;
        write_data <= access_write_data;
    end

    assign access_busy = request | acknowledge_hclk;
    assign access_done = request & acknowledge_hclk;

    // CORE SIDE
    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] TABLE   = 2'd1;
    localparam [1:0] CAPTURE = 2'd2;
    localparam [1:0] ANSWER  = 2'd3;

    wire request_core;

    cal_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_core)
    );

    reg  [1:0]  state;
    reg         abandoned;                  // request withdrawn by an hclk reset
    reg  [1:0]  table_channel;
    reg  [3:0]  table_busy;
    reg  [3:0]  fill_recent;
    reg         acknowledge;
    reg         results_open;               // results may load; low from the answer to the next request
    reg         result_error;
    reg  [31:0] result_data;

    // Payload decode, held stable by the request
    wire [1:0] region          = address[17:16];
    wire [3:0] register_word   = address[5:2];
    wire [1:0] address_channel = address[15:14];
    wire [3:0] fill_mask       = write_data[3:0];
    wire       fill_refused    = |(fill_mask & ~running);

    reg [31:0] register_data;

    always @(*) begin
        case (register_word)
            4'd4:    register_data = {16'd0, capture_done, capture_active, filling, running};
            4'd7:    register_data = {16'd0, drop_count};
            4'd8:    register_data = {23'd0, capture_count[8:0]};
            4'd9:    register_data = {23'd0, capture_count[17:9]};
            4'd10:   register_data = {23'd0, capture_count[26:18]};
            4'd11:   register_data = {23'd0, capture_count[35:27]};
            default: register_data = 32'd0;
        endcase
    end

    wire [31:0] table_read_data = tbl_read_data[32*table_channel +: 32];
    wire        request_taken   = state == IDLE && request_core && results_open;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state                <= IDLE;
            abandoned            <= 1'b0;
            table_channel        <= 2'd0;
            table_busy           <= 4'd0;
            acknowledge          <= 1'b0;
            results_open         <= 1'b0;
            drop_clear           <= 1'b0;
            capture_arm          <= 4'd0;
            tbl_request          <= 4'd0;
            tbl_fill             <= 4'd0;
            capture_read_request <= 1'b0;
        end else begin
            drop_clear           <= 1'b0;
            capture_arm          <= 4'd0;
            tbl_request          <= 4'd0;
            tbl_fill             <= 4'd0;
            capture_read_request <= 1'b0;
            table_busy           <= table_busy & ~tbl_done;

            case (state)
                IDLE: begin
                    abandoned    <= 1'b0;
                    results_open <= 1'b1;
                    if (request_taken) begin
                        case (region)
                            2'd1: begin
                                table_channel <= address_channel;
                                if (running[address_channel]) begin
                                    tbl_request[address_channel] <= 1'b1;
                                    table_busy[address_channel]  <= 1'b1;
                                    state                        <= TABLE;
                                end else begin
                                    acknowledge  <= 1'b1;
                                    results_open <= 1'b0;
                                    state        <= ANSWER;
                                end
                            end
                            2'd2: begin
                                capture_read_request <= 1'b1;
                                state                <= CAPTURE;
                            end
                            default: begin
                                if (write) begin
                                    if (register_word == 4'd5) begin
                                        if (!fill_refused) begin
                                            tbl_fill <= fill_mask;
                                        end
                                    end
                                    if (register_word == 4'd6) begin
                                        capture_arm <= write_data[3:0];
                                    end
                                    if (register_word == 4'd7) begin
                                        drop_clear <= 1'b1;
                                    end
                                end
                                acknowledge  <= 1'b1;
                                results_open <= 1'b0;
                                state        <= ANSWER;
                            end
                        endcase
                    end
                end
                TABLE: begin
                    if (!request_core) begin
                        abandoned <= 1'b1;
                    end
                    if (tbl_done[table_channel]) begin
                        acknowledge  <= ~abandoned & request_core;
                        results_open <= abandoned | ~request_core;
                        state        <= (abandoned | ~request_core) ? IDLE : ANSWER;
                    end
                end
                CAPTURE: begin
                    if (!request_core) begin
                        abandoned <= 1'b1;
                    end
                    if (capture_read_done) begin
                        acknowledge  <= ~abandoned & request_core;
                        results_open <= abandoned | ~request_core;
                        state        <= (abandoned | ~request_core) ? IDLE : ANSWER;
                    end
                end
                ANSWER: begin
                    if (!request_core) begin
                        acknowledge <= 1'b0;
                        state       <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // RESULTS
    // The results have no reset, since hclk may take them in the cycle that a core reset begins. They
    // load only while results_open is high, which falls with the answer and is cleared by the core
    // reset, so a reset never disturbs an answer that hclk can see.
    reg        result_load;
    reg        result_error_next;
    reg [31:0] result_data_next;

    always @(*) begin
        result_load       = 1'b0;
        result_error_next = 1'b0;
        result_data_next  = register_data;
        case (state)
            IDLE: begin
                if (request_core) begin
                    case (region)
                        2'd1: begin
                            result_load       = ~running[address_channel];
                            result_error_next = 1'b1;
                            result_data_next  = 32'd0;
                        end
                        2'd2: begin
                            result_load = 1'b0;
                        end
                        default: begin
                            result_load       = 1'b1;
                            result_error_next = write & (register_word == 4'd5) & fill_refused;
                        end
                    endcase
                end
            end
            TABLE: begin
                result_load      = tbl_done[table_channel];
                result_data_next = write ? 32'd0 : table_read_data;
            end
            CAPTURE: begin
                result_load      = capture_read_done;
                result_data_next = capture_read_data;
            end
            default: begin
                result_load = 1'b0;
            end
        endcase
    end

    always @(posedge clk) begin
        if (result_load && results_open) begin
            result_error <= result_error_next;
            result_data  <= result_data_next;
        end
    end

    // Fields shared by the four channels, held until the next request. The table fields load on a
    // table access only, so their clock is gated.
    wire table_load = request_taken && region == 2'd1;
    wire table_clk;

    cal_clock_gate u_table_gate (
        .clk         (clk),
        .enable      (table_load),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
    );

    always @(posedge table_clk) begin
        tbl_write      <= write;
        tbl_tone       <= address[12:10];
        tbl_bin        <= address[9:2];
        tbl_write_data <= write_data;
    end

    always @(posedge clk) begin
        if (request_taken && region == 2'd2) begin
            capture_read_channel <= address[11:10];
            capture_read_index   <= address[9:2];
        end
    end

    // GATE CHECK
    always @(posedge hclk) begin
        if (hclk_rst_n && access_start) begin
            assert (request_load);
        end
    end

    always @(posedge clk) begin
        if (rst_n && request_taken && region == 2'd1) begin
            assert (table_load);
        end
    end

    // A fill command reaches the channel's filling flag a cycle late
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_recent <= 4'd0;
        end else begin
            fill_recent <= tbl_fill;
        end
    end

    assign fill_starting = tbl_fill | fill_recent;
    assign channel_busy  = table_busy | fill_starting;

    // RESULT BACK TO HCLK
    cal_sync u_acknowledge_sync (
        .clk   (hclk),
        .rst_n (hclk_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_hclk)
    );

    assign access_error     = result_error;
    assign access_read_data = result_data;

endmodule
