// Phase accumulator of one tone with its cosine and negated sine.
module cal_ch_nco (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               run,          // low in the first cycle after reset
    input  wire [31:0]        frequency,
    output wire signed [11:0] cosine,       // of sample n-3 in channel cycle n
    output wire signed [11:0] minus_sine
);

    reg [31:0] phase;

    // Held at zero for one cycle so that the phase lines up with the sample pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 32'd0;
        end else if (run) begin
            phase <= phase + frequency;
        end
    end

    cal_ch_sine u_sine (
        .clk         (clk),
        .rst_n       (rst_n),
        .phase_index (phase[31:22]),
        .cosine      (cosine),
        .minus_sine  (minus_sine)
    );

endmodule
