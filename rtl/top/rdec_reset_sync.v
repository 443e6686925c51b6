// Core reset synchronizer, asynchronous assert and synchronous release
module rdec_reset_sync (
    input  clk,
    input  rst_n,
    input  test_mode,
    output rst_n_sync
);

    wire stage1_qn;
    wire stage2_qn;

    // The first flop presets (QN high) and the second clears (QN low), so the QN outputs
    // chain without an inverter and stage2_qn is the active-low reset itself.
    DFFASRHQNx1_ASAP7_75t_R u_reset_stage1 (
        .CLK    (clk),
        .D      (1'b1),
        .RESETN (rst_n),
        .SETN   (1'b1),
        .QN     (stage1_qn)
    );

    DFFASRHQNx1_ASAP7_75t_R u_reset_stage2 (
        .CLK    (clk),
        .D      (stage1_qn),
        .RESETN (1'b1),
        .SETN   (rst_n),
        .QN     (stage2_qn)
    );

    // Scan controls reset from the pin
    assign rst_n_sync = test_mode ? rst_n : stage2_qn;

endmodule
