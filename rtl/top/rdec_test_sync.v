// Crossings of the TAP's test controls into clk and of the BIST done bits into tck.
// A start toggle becomes a one-cycle pulse in clk. The lane mask is written together with
// the start and is stable while the toggle crosses, so it is captured at that pulse.
// A lane's done reaches the TAP only after a start for that lane since trst_n, so trst_n
// hides the status of earlier runs.
module rdec_test_sync #(
    parameter LANES = 8
) (
    input              clk,
    input              tck,
    input              trst_n,
    input              test_mode_tck,
    input              bist_mode_tck,
    input  [LANES-1:0] bist_mask_tck,
    input              bist_start_toggle_tck,
    output             test_mode,
    output             bist_mode,
    output [LANES-1:0] bist_start,
    input  [LANES-1:0] bist_done,
    output [LANES-1:0] bist_done_tck
);

    wire             start_toggle;
    wire             start_edge;
    reg              start_toggle_last_q;
    reg              start_q;
    reg  [LANES-1:0] mask_q;
    wire [LANES-1:0] done_sync;
    reg              toggle_last_tck_q;
    reg  [LANES-1:0] started_tck_q;

    // Modes into clk
    rdec_sync u_sync_test_mode (
        .clk (clk),
        .d   (test_mode_tck),
        .q   (test_mode)
    );

    rdec_sync u_sync_bist_mode (
        .clk (clk),
        .d   (bist_mode_tck),
        .q   (bist_mode)
    );

    // Start pulse
    rdec_sync u_sync_start (
        .clk (clk),
        .d   (bist_start_toggle_tck),
        .q   (start_toggle)
    );

    assign start_edge = start_toggle ^ start_toggle_last_q;

    always @(posedge clk) begin
        start_toggle_last_q <= start_toggle;
        start_q <= start_edge;
    end

    always @(posedge clk) begin
        if (start_edge) begin
            mask_q <= bist_mask_tck;
        end
    end

    assign bist_start = mask_q & {LANES{start_q}};

    // Done into tck
    rdec_sync #(
        .WIDTH (LANES)
    ) u_sync_done (
        .clk (tck),
        .d   (bist_done),
        .q   (done_sync)
    );

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            toggle_last_tck_q <= 1'b0;
            started_tck_q <= {LANES{1'b0}};
        end
        else begin
            toggle_last_tck_q <= bist_start_toggle_tck;
            if (bist_start_toggle_tck != toggle_last_tck_q) begin
                started_tck_q <= started_tck_q | bist_mask_tck;
            end
        end
    end

    assign bist_done_tck = done_sync & started_tck_q;

endmodule
