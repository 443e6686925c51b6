// 64-bit SRAM wrapper with the BIST port mux and the test-mode bypass
module ram_256x64 (
    input         clk,
    input         test_mode,
    input         ce,
    input         we,
    input  [7:0]  addr,
    input  [63:0] wdata,
    output [63:0] rdata,
    input         bist_sel,
    input         bist_ce,
    input         bist_we,
    input  [7:0]  bist_addr,
    input  [63:0] bist_wdata
);

    wire        macro_ce;
    wire        macro_we;
    wire [7:0]  macro_addr;
    wire [63:0] macro_wdata;
    wire [63:0] macro_rdata;
    wire        bypass_clk;
    wire [63:0] bypass_fold;
    reg  [63:0] bypass_q;

    // BIST port select
    assign macro_ce = bist_sel ? bist_ce : ce;
    assign macro_we = bist_sel ? bist_we : we;
    assign macro_addr = bist_sel ? bist_addr : addr;
    assign macro_wdata = bist_sel ? bist_wdata : wdata;

    fakeram_256x64 u_macro (
        .rd_out  (macro_rdata),
        .addr_in (macro_addr),
        .we_in   (macro_we),
        .wd_in   (macro_wdata),
        .clk     (clk),
        .ce_in   (macro_ce)
    );

    // Test-mode bypass
    // The register observes the functional inputs and drives rdata in test_mode, so scan
    // covers the logic on both sides of the macro. Its clock runs only in test_mode.
    assign bypass_fold = wdata ^ {{54{1'b0}}, addr, ce, we};

    rdec_clock_gate u_gate_bypass (
        .clk       (clk),
        .enable    (test_mode),
        .scan_en   (1'b0),
        .gated_clk (bypass_clk)
    );

    always @(posedge bypass_clk) begin
        bypass_q <= bypass_fold;
    end

    assign rdata = test_mode ? bypass_q : macro_rdata;

endmodule
