// Port arbitration of one table SRAM and the LMS read-modify-write of that table.
module cal_ch_table_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        filling,
    input  wire [7:0]  fill_bin,
    input  wire        predistort_read,
    input  wire [7:0]  predistort_bin,
    input  wire        host_access,       // host access to this table in this cycle
    input  wire        host_write,
    input  wire [7:0]  host_bin,
    input  wire [31:0] host_data,
    input  wire        lms_read,          // start of a read-modify-write
    input  wire [7:0]  lms_bin,
    input  wire        lms_update,        // new entry for the read-modify-write
    input  wire [31:0] lms_entry,
    input  wire [31:0] read_data,         // registered read data of the SRAM
    output wire        lms_ready,         // entry read and held, or update cancelled
    output wire        lms_idle,
    output reg  [31:0] lms_data,          // entry as read
    output wire        sram_enable,
    output wire        sram_write,
    output wire [7:0]  sram_address,
    output wire [31:0] sram_write_data
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] READ = 3'd1;
    localparam [2:0] WAIT = 3'd2;
    localparam [2:0] ARRIVE = 3'd3;
    localparam [2:0] HOLD = 3'd4;
    localparam [2:0] WRITE = 3'd5;

    reg [2:0] state;
    reg [7:0] bin;
    reg       cancel;

    // PORT ORDER: FILL, PREDISTORTION, HOST, LMS
    wire lms_wants = state == READ || (state == WRITE && !cancel);
    wire lms_access = lms_wants && !filling && !predistort_read && !host_access;

    assign sram_enable = filling || predistort_read || host_access || lms_access;
    assign sram_write = filling || (!predistort_read && host_access && host_write)
                      || (lms_access && state == WRITE);
    assign sram_address = filling ? fill_bin
                        : predistort_read ? predistort_bin
                        : host_access ? host_bin
                        : bin;
    assign sram_write_data = filling ? 32'h8000_0000
                           : host_access ? host_data
                           : lms_data;

    // A host or fill write to the bin after its LMS read cancels the LMS write
    wire overwritten = filling || (host_access && host_write && host_bin == bin);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            bin <= 8'd0;
            cancel <= 1'b0;
            lms_data <= 32'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (lms_read) begin
                        state <= READ;
                        bin <= lms_bin;
                        cancel <= 1'b0;
                    end
                end
                READ: begin
                    if (filling) begin
                        state <= HOLD;
                        cancel <= 1'b1;
                    end else if (lms_access) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    state <= ARRIVE;
                    cancel <= cancel || overwritten;
                end
                ARRIVE: begin
                    state <= HOLD;
                    lms_data <= read_data;
                    cancel <= cancel || overwritten;
                end
                HOLD: begin
                    if (lms_update) begin
                        state <= WRITE;
                        lms_data <= lms_entry;
                    end
                    cancel <= cancel || overwritten;
                end
                WRITE: begin
                    if (cancel || overwritten || lms_access) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign lms_ready = state == HOLD;
    assign lms_idle = state == IDLE;

endmodule
