// Integrated clock gate, test enable on SE
module rdec_clock_gate (
    input  clk,
    input  enable,
    input  scan_en,
    output gated_clk
);

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_en),
        .GCLK (gated_clk)
    );

endmodule
