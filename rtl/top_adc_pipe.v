// ADC samples registered at the west end and again before the channels.
module top_adc_pipe (
    input  wire        clk,
    input  wire [47:0] adc_sample,
    output reg  [47:0] channel_sample
);

    reg [47:0] port_sample;

    always @(posedge clk) begin
        port_sample    <= adc_sample;
        channel_sample <= port_sample;
    end

endmodule
