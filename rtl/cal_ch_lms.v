// LMS rotation, amplitude error, residual and table update, on the cmac cycles left free.
module cal_ch_lms #(
    parameter TONES = 4
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                filling,
    input  wire [TONES-1:0]    read_strobe,
    input  wire [26*TONES-1:0] reference_words,
    input  wire [TONES-1:0]    dump,             // window sums complete
    input  wire [29*TONES-1:0] sums_i,
    input  wire [29*TONES-1:0] sums_q,
    input  wire [16*TONES-1:0] scale,
    input  wire [4*TONES-1:0]  gain_step,
    input  wire [4*TONES-1:0]  phase_step,
    input  wire [TONES-1:0]    lms_enable,
    input  wire                predistort_issue,
    output wire                cmac_issue,
    output wire [4:0]          cmac_tag,
    output wire signed [17:0]  cmac_a,
    output wire signed [17:0]  cmac_b,
    output wire signed [17:0]  cmac_c,
    output wire signed [17:0]  cmac_d,
    output wire signed [19:0]  cmac_k,
    output wire                cmac_shift_long,
    input  wire                result_valid,
    input  wire [4:0]          result_tag,
    input  wire signed [19:0]  result_re,
    input  wire signed [19:0]  result_im,
    output wire [TONES-1:0]    table_read,
    output wire [7:0]          table_bin,
    output wire [TONES-1:0]    table_update,
    output wire [31:0]         table_entry,
    input  wire [TONES-1:0]    table_ready,
    input  wire [TONES-1:0]    table_idle,
    input  wire [32*TONES-1:0] table_data,
    output reg                 res_valid,
    output reg  [2:0]          res_tone,
    output reg  [28:0]         res_word
);

    localparam [1:0] KIND_ROTATION = 2'd1;
    localparam [1:0] KIND_ERROR = 2'd2;

    integer s;

    // REFERENCE WORD OF THE WINDOW THAT ENDS
    reg [25:0] reference_selected;
    reg [2:0]  reference_tone;

    always @(*) begin
        reference_selected = 26'd0;
        reference_tone = 3'd0;
        for (s = 0; s < TONES; s = s + 1) begin
            reference_selected = reference_selected
                               | ({26{read_strobe[s]}} & reference_words[26*s +: 26]);
            reference_tone = reference_tone | ({3{read_strobe[s]}} & s[2:0]);
        end
    end

    reg        reference_valid;
    reg [2:0]  reference_tone_held;
    reg [14:0] reference_amplitude;
    reg [9:0]  reference_phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_valid <= 1'b0;
            reference_tone_held <= 3'd0;
            reference_amplitude <= 15'd0;
            reference_phase <= 10'd0;
        end else if (|read_strobe) begin
            reference_valid <= reference_selected[25];
            reference_tone_held <= reference_tone;
            reference_amplitude <= reference_selected[24:10];
            reference_phase <= reference_selected[9:0];
        end
    end

    wire signed [11:0] reference_cosine;
    wire signed [11:0] reference_minus_sine;

    cal_ch_sine u_reference_sine (
        .clk         (clk),
        .rst_n       (rst_n),
        .phase_index (reference_phase),
        .cosine      (reference_cosine),
        .minus_sine  (reference_minus_sine)
    );

    // DUMP
    reg [17:0] dump_i;
    reg [17:0] dump_q;

    always @(*) begin
        dump_i = 18'd0;
        dump_q = 18'd0;
        for (s = 0; s < TONES; s = s + 1) begin
            dump_i = dump_i | ({18{dump[s]}} & sums_i[29*s + 11 +: 18]);
            dump_q = dump_q | ({18{dump[s]}} & sums_q[29*s + 11 +: 18]);
        end
    end

    // ROTATION OPERANDS
    reg               rotation_valid;
    reg [2:0]         rotation_tone;
    reg [14:0]        rotation_amplitude;
    reg signed [17:0] rotation_i;
    reg signed [17:0] rotation_q;
    reg signed [11:0] rotation_cosine;
    reg signed [11:0] rotation_minus_sine;

    reg               error_valid;
    reg [2:0]         error_tone;
    reg [14:0]        error_amplitude;
    reg signed [19:0] error_re;
    reg [14:0]        error_im_saturated;
    reg [15:0]        error_im_shifted;

    wire error_grant = error_valid && !predistort_issue;
    wire rotation_grant = rotation_valid && !predistort_issue && !error_valid;

    // A window that ends during a fill gives nothing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotation_valid <= 1'b0;
            rotation_tone <= 3'd0;
            rotation_amplitude <= 15'd0;
            rotation_i <= 18'sd0;
            rotation_q <= 18'sd0;
            rotation_cosine <= 12'sd0;
            rotation_minus_sine <= 12'sd0;
        end else if (|dump) begin
            rotation_valid <= reference_valid && !filling;
            rotation_tone <= reference_tone_held;
            rotation_amplitude <= reference_amplitude;
            rotation_i <= dump_i;
            rotation_q <= dump_q;
            rotation_cosine <= reference_cosine;
            rotation_minus_sine <= reference_minus_sine;
        end else if (rotation_grant) begin
            rotation_valid <= 1'b0;
        end
    end

    // CMAC OPERANDS
    reg [15:0] scale_selected;
    reg [3:0]  phase_step_selected;
    reg [3:0]  gain_step_selected;

    always @(*) begin
        scale_selected = 16'd0;
        phase_step_selected = 4'd0;
        gain_step_selected = 4'd0;
        for (s = 0; s < TONES; s = s + 1) begin
            if (error_tone == s[2:0]) begin
                scale_selected = scale[16*s +: 16];
            end
            if (result_tag[2:0] == s[2:0]) begin
                phase_step_selected = phase_step[4*s +: 4];
                gain_step_selected = gain_step[4*s +: 4];
            end
        end
    end

    assign cmac_issue = error_grant || rotation_grant;
    assign cmac_tag = error_grant ? {KIND_ERROR, error_tone} : {KIND_ROTATION, rotation_tone};
    assign cmac_a = error_grant ? {3'd0, error_amplitude} : rotation_i;
    assign cmac_b = error_grant ? 18'sd0 : rotation_q;
    assign cmac_c = error_grant ? {2'd0, scale_selected} : {{6{rotation_cosine[11]}}, rotation_cosine};
    assign cmac_d = error_grant ? 18'sd0 : {{6{rotation_minus_sine[11]}}, rotation_minus_sine};
    assign cmac_k = error_grant ? error_re : 20'sd0;
    assign cmac_shift_long = error_grant;

    // TABLE READ AT THE ROTATION
    genvar t;
    generate
        for (t = 0; t < TONES; t = t + 1) begin : g_read
            assign table_read[t] = rotation_grant && rotation_tone == t && lms_enable[t];
        end
    endgenerate

    assign table_bin = rotation_amplitude[14:7];

    // ERROR OPERANDS
    wire rotation_done = result_valid && result_tag[4:3] == KIND_ROTATION;
    wire error_done = result_valid && result_tag[4:3] == KIND_ERROR;

    // verilator lint_off UNUSEDSIGNAL
    wire signed [19:0] im_shifted = result_im >>> phase_step_selected;
    // verilator lint_on UNUSEDSIGNAL
    wire im_fits = result_im[19:14] == {6{result_im[14]}};
    wire [14:0] im_saturated = im_fits ? result_im[14:0] : (result_im[19] ? 15'h4000 : 15'h3fff);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_valid <= 1'b0;
            error_tone <= 3'd0;
            error_amplitude <= 15'd0;
            error_re <= 20'sd0;
            error_im_saturated <= 15'd0;
            error_im_shifted <= 16'd0;
        end else begin
            if (rotation_grant) begin
                error_amplitude <= rotation_amplitude;
            end
            if (rotation_done) begin
                error_valid <= 1'b1;
                error_tone <= result_tag[2:0];
                error_re <= result_re;
                error_im_saturated <= im_saturated;
                error_im_shifted <= im_shifted[15:0];
            end else if (error_grant) begin
                error_valid <= 1'b0;
            end
        end
    end

    // RESIDUAL
    wire e_fits = result_re[19:13] == {7{result_re[13]}};
    wire [13:0] e_saturated = e_fits ? result_re[13:0] : (result_re[19] ? 14'h2000 : 14'h1fff);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_tone <= 3'd0;
            res_word <= 29'd0;
        end else begin
            res_valid <= error_done;
            res_tone <= error_done ? result_tag[2:0] : 3'd0;
            res_word <= error_done ? {e_saturated, error_im_saturated} : 29'd0;
        end
    end

    // UPDATE
    reg               update_valid;
    reg [2:0]         update_tone;
    reg signed [19:0] update_error;
    reg [15:0]        update_im;

    wire signed [19:0] error_shifted = result_re >>> gain_step_selected;

    reg [31:0] entry_selected;
    reg        ready_selected;
    reg        idle_selected;

    always @(*) begin
        entry_selected = 32'd0;
        ready_selected = 1'b0;
        idle_selected = 1'b0;
        for (s = 0; s < TONES; s = s + 1) begin
            if (update_tone == s[2:0]) begin
                entry_selected = table_data[32*s +: 32];
                ready_selected = table_ready[s];
                idle_selected = table_idle[s];
            end
        end
    end

    // Without a read in flight (LMS disabled) the update ends here
    wire update_end = update_valid && (ready_selected || idle_selected);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
            update_tone <= 3'd0;
            update_error <= 20'sd0;
            update_im <= 16'd0;
        end else if (error_done) begin
            update_valid <= 1'b1;
            update_tone <= result_tag[2:0];
            update_error <= error_shifted;
            update_im <= error_im_shifted;
        end else if (update_end) begin
            update_valid <= 1'b0;
        end
    end

    wire signed [20:0] gain_sum = $signed({5'd0, entry_selected[31:16]})
                                + $signed({update_error[19], update_error});
    wire [15:0] gain = gain_sum[20] ? 16'h0000
                     : (|gain_sum[19:16]) ? 16'hffff
                     : gain_sum[15:0];
    wire [15:0] correction = entry_selected[15:0] - update_im;

    generate
        for (t = 0; t < TONES; t = t + 1) begin : g_update
            assign table_update[t] = update_valid && ready_selected && update_tone == t;
        end
    endgenerate

    assign table_entry = {gain, correction};

endmodule
