// Complex multiply with subtracted term, three stages, one operation per cycle.
module cal_ch_cmac (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               issue,
    input  wire [4:0]         issue_tag,
    input  wire signed [17:0] operand_a,    // real of the first factor
    input  wire signed [17:0] operand_b,    // imaginary of the first factor
    input  wire signed [17:0] operand_c,    // real of the second factor
    input  wire signed [17:0] operand_d,    // imaginary of the second factor
    input  wire signed [19:0] operand_k,    // subtracted from the shifted real part
    input  wire               shift_long,   // shift right by 15, else by 11
    output reg                result_valid,
    output reg  [4:0]         result_tag,
    output reg  signed [19:0] result_re,    // ((a*c - b*d) >>> shift) - k
    output reg  signed [19:0] result_im     // (a*d + b*c) >>> shift
);

    // Each stage's words load only in the cycles that carry an operation, about one in three, behind
    // clock gates. Held in idle cycles, the operands no longer switch the multipliers, and the results
    // keep their last values, which no reader takes without result_valid.
    wire operand_load = issue;
    wire product_load;
    wire result_load;
    wire operand_clk;
    wire product_clk;
    wire result_clk;

    // OPERANDS
    reg               valid_1;
    reg [4:0]         tag_1;
    reg signed [17:0] a_1;
    reg signed [17:0] b_1;
    reg signed [17:0] c_1;
    reg signed [17:0] d_1;
    reg signed [19:0] k_1;
    reg               long_1;

    cal_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (operand_load),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
        end else begin
            valid_1 <= issue;
        end
    end

    always @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_1 <= 5'd0;
            a_1 <= 18'sd0;
            b_1 <= 18'sd0;
            c_1 <= 18'sd0;
            d_1 <= 18'sd0;
            k_1 <= 20'sd0;
            long_1 <= 1'b0;
        end else begin
            tag_1 <= issue_tag;
            a_1 <= operand_a;
            b_1 <= operand_b;
            c_1 <= operand_c;
            d_1 <= operand_d;
            k_1 <= operand_k;
            long_1 <= shift_long;
        end
    end

    // PRODUCTS
    reg               valid_2;
    reg [4:0]         tag_2;
    reg signed [35:0] ac_2;
    reg signed [35:0] bd_2;
    reg signed [35:0] ad_2;
    reg signed [35:0] bc_2;
    reg signed [19:0] k_2;
    reg               long_2;

    assign product_load = valid_1;

    cal_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (product_load),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
        end
    end

    always @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_2 <= 5'd0;
            ac_2 <= 36'sd0;
            bd_2 <= 36'sd0;
            ad_2 <= 36'sd0;
            bc_2 <= 36'sd0;
            k_2 <= 20'sd0;
            long_2 <= 1'b0;
        end else begin
            tag_2 <= tag_1;
            ac_2 <= a_1 * c_1;
            bd_2 <= b_1 * d_1;
            ad_2 <= a_1 * d_1;
            bc_2 <= b_1 * c_1;
            k_2 <= k_1;
            long_2 <= long_1;
        end
    end

    // SUM AND SHIFT
    // k is subtracted at the shift position, which equals subtracting it after
    // the arithmetic shift, so one carry chain serves both.
    // verilator lint_off UNUSEDSIGNAL
    wire signed [37:0] k_long = {{3{k_2[19]}}, k_2, 15'd0};
    wire signed [37:0] k_short = {{7{k_2[19]}}, k_2, 11'd0};
    wire signed [37:0] sum_re = {{2{ac_2[35]}}, ac_2} - {{2{bd_2[35]}}, bd_2}
                              - (long_2 ? k_long : k_short);
    wire signed [37:0] sum_im = {{2{ad_2[35]}}, ad_2} + {{2{bc_2[35]}}, bc_2};
    // verilator lint_on UNUSEDSIGNAL

    assign result_load = valid_2;

    cal_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_load),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= valid_2;
        end
    end

    always @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_tag <= 5'd0;
            result_re <= 20'sd0;
            result_im <= 20'sd0;
        end else begin
            result_tag <= tag_2;
            result_re <= long_2 ? sum_re[34:15] : sum_re[30:11];
            result_im <= long_2 ? sum_im[34:15] : sum_im[30:11];
        end
    end

    // GATE CHECK
    // Each stage's gate is open in every cycle in which an operation enters the stage
    always @(posedge clk) begin
        if (rst_n && issue) begin
            assert (operand_load);
        end
        if (rst_n && valid_1) begin
            assert (product_load);
        end
        if (rst_n && valid_2) begin
            assert (result_load);
        end
    end

endmodule
