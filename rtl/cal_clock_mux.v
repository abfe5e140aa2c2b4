// Clock source select for scan, one kit cell so that synthesis keeps it whole.
module cal_clock_mux (
    input  wire functional_clk,
    input  wire test_clk,
    input  wire select_test,
    output wire clk
);

    sg13g2_mux2_2 u_cell (
        .A0 (functional_clk),
        .A1 (test_clk),
        .S  (select_test),
        .X  (clk)
    );

endmodule
