// AHB-Lite slave: decode, wait states, responses and the registered hclk buses.
module top_ahb_slave #(
    parameter TONES = 4
) (
    input  wire         hclk,
    input  wire         hclk_rst_n,
    input  wire         core_ready_sync,    // core reset synchronizer output in hclk
    output reg          core_ready,

    input  wire         hsel,
    input  wire [17:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire         hready,
    input  wire [31:0]  hwdata,
    output reg          hreadyout,
    output reg          hresp,
    output reg  [31:0]  hrdata,

    output reg          bus_write_enable,
    output reg  [11:2]  bus_write_address,
    output reg  [31:0]  bus_write_data,
    output wire [11:2]  bus_read_address,
    input  wire [31:0]  bank_read_data,

    output wire         commit_start,
    input  wire         commit_pending,
    input  wire         commit_busy,

    output wire         access_start,
    output wire [17:2]  access_address,
    output wire         access_write,
    output wire [31:0]  access_write_data,
    input  wire         access_busy,
    input  wire         access_done,
    input  wire         access_error,
    input  wire [31:0]  access_read_data
);

    localparam [1:0] KIND_ERROR  = 2'd0;
    localparam [1:0] KIND_HCLK   = 2'd1;
    localparam [1:0] KIND_COMMIT = 2'd2;
    localparam [1:0] KIND_CORE   = 2'd3;

    localparam [3:0] IDLE        = 4'd0;
    localparam [3:0] WAIT_COMMIT = 4'd1;
    localparam [3:0] HCLK_ACCESS = 4'd2;
    localparam [3:0] COMMIT      = 4'd3;
    localparam [3:0] CORE        = 4'd4;
    localparam [3:0] CORE_WAIT   = 4'd5;
    localparam [3:0] ERROR_FIRST = 4'd6;
    localparam [3:0] ERROR_LAST  = 4'd7;
    localparam [3:0] DONE        = 4'd8;

    localparam [7:0]  TONE_COUNT = TONES;
    localparam [31:0] ID         = {16'h4143, 8'd1, TONE_COUNT};

    // CORE RESET SEEN IN HCLK
    // The synchronizer asserts asynchronously, so one more flop keeps the state machines clean
    always @(posedge hclk or negedge hclk_rst_n) begin
        if (!hclk_rst_n) begin
            core_ready <= 1'b0;
        end else begin
            core_ready <= core_ready_sync;
        end
    end

    // ADDRESS PHASE DECODE
    reg [1:0] kind;

    wire [11:0] offset      = haddr[11:0];
    wire [3:0]  bank        = haddr[11:8];
    wire [7:0]  bank_offset = haddr[7:0];
    wire [3:0]  bank_tone   = bank_offset[7:4] - 4'd1;
    wire        bank_field  = (bank_offset == 8'h00) | (bank_offset == 8'h04)
                            | ((bank_offset[7:4] != 4'd0) & (bank_tone < TONES) & (bank_offset[3:2] != 2'd3)
                               & (bank_offset[1:0] == 2'd0));

    always @(*) begin
        kind = KIND_ERROR;
        if (hsize == 3'd2 && haddr[1:0] == 2'b00) begin
            case (haddr[17:16])
                2'd0: begin
                    if (haddr[15:12] == 4'd0) begin
                        if (offset == 12'h000 || offset == 12'h00C) begin
                            kind = hwrite ? KIND_ERROR : KIND_HCLK;
                        end else if (offset == 12'h004) begin
                            kind = KIND_HCLK;
                        end else if (offset == 12'h008) begin
                            kind = hwrite ? KIND_COMMIT : KIND_HCLK;
                        end else if (offset == 12'h010 || (offset >= 12'h020 && offset <= 12'h02C)) begin
                            kind = hwrite ? KIND_ERROR : KIND_CORE;
                        end else if (offset >= 12'h014 && offset <= 12'h01C) begin
                            kind = KIND_CORE;
                        end else if (bank >= 4'd1 && bank <= 4'd4 && bank_field) begin
                            kind = KIND_HCLK;
                        end
                    end
                end
                2'd1: begin
                    if (haddr[13:10] < TONES) begin
                        kind = KIND_CORE;
                    end
                end
                2'd2: begin
                    if (haddr[15:12] == 4'd0 && !hwrite) begin
                        kind = KIND_CORE;
                    end
                end
                default: begin
                    kind = KIND_ERROR;
                end
            endcase
        end
    end

    // TRANSFER STATE
    reg  [3:0]  state;
    reg  [3:0]  state_next;
    reg  [1:0]  transfer_kind;
    reg         transfer_write;
    reg  [17:2] transfer_address;
    wire        ready_state = (state == IDLE) | (state == DONE) | (state == ERROR_LAST);
    wire        accept = ready_state & hsel & hready & htrans[1];

    function [3:0] first_state;
        input [1:0] k;
        begin
            case (k)
                KIND_HCLK:   first_state = HCLK_ACCESS;
                KIND_COMMIT: first_state = COMMIT;
                KIND_CORE:   first_state = CORE;
                default:     first_state = ERROR_FIRST;
            endcase
        end
    endfunction

    // ID and COMMIT_STATUS answer during a pending commit, so software can poll it
    wire status_read = (kind == KIND_HCLK) & ((offset == 12'h000) | (offset == 12'h00C));

    assign commit_start = (state == COMMIT) & core_ready & ~commit_busy;
    assign access_start = (state == CORE) & core_ready & ~access_busy;

    always @(*) begin
        state_next = state;
        case (state)
            IDLE, DONE, ERROR_LAST: begin
                if (accept) begin
                    state_next = (commit_pending & ~status_read) ? WAIT_COMMIT : first_state(kind);
                end else begin
                    state_next = IDLE;
                end
            end
            WAIT_COMMIT: begin
                if (!commit_pending) begin
                    state_next = first_state(transfer_kind);
                end
            end
            HCLK_ACCESS: begin
                state_next = DONE;
            end
            COMMIT: begin
                if (!core_ready) begin
                    state_next = ERROR_FIRST;
                end else if (commit_start) begin
                    state_next = DONE;
                end
            end
            CORE: begin
                if (!core_ready) begin
                    state_next = ERROR_FIRST;
                end else if (access_start) begin
                    state_next = CORE_WAIT;
                end
            end
            CORE_WAIT: begin
                if (!core_ready) begin
                    state_next = ERROR_FIRST;
                end else if (access_done) begin
                    state_next = access_error ? ERROR_FIRST : DONE;
                end
            end
            ERROR_FIRST: begin
                state_next = ERROR_LAST;
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    // HCLK REGISTER READ MUX
    reg [31:0] hclk_read_data;

    always @(*) begin
        case (transfer_address[11:2])
            10'h000: hclk_read_data = ID;
            10'h003: hclk_read_data = {31'd0, commit_pending};
            default: hclk_read_data = bank_read_data;
        endcase
    end

    always @(posedge hclk or negedge hclk_rst_n) begin
        if (!hclk_rst_n) begin
            state            <= IDLE;
            transfer_kind    <= KIND_ERROR;
            transfer_write   <= 1'b0;
            transfer_address <= 16'd0;
            bus_write_enable <= 1'b0;
        end else begin
            state <= state_next;

            if (accept) begin
                transfer_kind    <= kind;
                transfer_write   <= hwrite;
                transfer_address <= haddr[17:2];
            end

            bus_write_enable <= (state == HCLK_ACCESS) & transfer_write;
        end
    end

    // RESPONSE REGISTERS
    // Reset synchronously, so that no asynchronous clear path runs from hresetn to an output port
    always @(posedge hclk) begin
        if (!hclk_rst_n) begin
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
            hrdata    <= 32'd0;
        end else begin
            hreadyout <= (state_next == IDLE) | (state_next == DONE) | (state_next == ERROR_LAST);
            hresp     <= (state_next == ERROR_FIRST) | (state_next == ERROR_LAST);

            hrdata <= 32'd0;
            if (state == HCLK_ACCESS && !transfer_write) begin
                hrdata <= hclk_read_data;
            end
            if (state == CORE_WAIT && state_next == DONE && !transfer_write) begin
                hrdata <= access_read_data;
            end
        end
    end

    // REGISTERED WRITE BUS
    always @(posedge hclk) begin
        if (state == HCLK_ACCESS) begin
            bus_write_address <= transfer_address[11:2];
            bus_write_data    <= hwdata;
        end
    end

    assign bus_read_address  = transfer_address[11:2];
    assign access_address    = transfer_address;
    assign access_write      = transfer_write;
    assign access_write_data = hwdata;

endmodule
