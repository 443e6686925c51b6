// Record decoder engine: input and output stream units, lane binding and credits, the decode
// lanes, the TAP with its clock crossings, and the core reset tree.
module rdec_top #(
    parameter LANES = 8,
    parameter TOP_CHAINS = 19
) (
    input                              clk,
    input                              rst_n,

    input                              s_axis_tvalid,
    output                             s_axis_tready,
    input  [255:0]                     s_axis_tdata,
    input  [31:0]                      s_axis_tkeep,
    input                              s_axis_tlast,
    input  [2:0]                       s_axis_tid,
    input                              s_axis_tuser,

    output                             m_axis_tvalid,
    input                              m_axis_tready,
    output [511:0]                     m_axis_tdata,
    output [63:0]                      m_axis_tkeep,
    output                             m_axis_tlast,
    output [55:0]                      m_axis_tuser,

    input                              tck,
    input                              tms,
    input                              tdi,
    output                             tdo,
    input                              trst_n,

    // Lane chains first, then the top's own
    input                              scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [4*LANES+TOP_CHAINS-1:0]    scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [4*LANES+TOP_CHAINS-1:0]    scan_out
);

    wire               rst_n_sync;
    wire               test_mode;
    wire               bist_mode;
    wire               test_mode_tck;
    wire               bist_mode_tck;
    wire [LANES-1:0]   bist_mask_tck;
    wire               bist_start_toggle_tck;
    wire [LANES-1:0]   bist_done_tck;
    wire [LANES-1:0]   bist_start;
    reg  [LANES-1:0]   lane_bist_start_q;
    wire [LANES-1:0]   bist_done;
    wire [LANES-1:0]   bist_fail;
    wire [3*LANES-1:0] bist_macro;
    wire [8*LANES-1:0] bist_addr;
    wire [13*LANES-1:0] bist_status;

    wire               ingress_ready;
    wire               next_valid;
    wire [2:0]         next_lane;
    wire               next_bank;
    wire               take_next;
    wire [1:0]         bind_slot;
    wire [15:0]        bind_sequence;
    wire [3:0]         slot_held;
    wire [LANES-1:0]   has_credit;
    wire               send;
    wire [LANES-1:0]   send_lanes;
    wire [1:0]         send_kind;
    wire               send_bank;
    wire [255:0]       send_data;
    wire               end_send;
    wire [LANES-1:0]   end_lanes;
    wire               end_bank;
    wire [40:0]        end_word;
    wire [15:0]        send_sequence;

    wire [LANES-1:0]   in_valid;
    wire [1:0]         in_kind;
    wire               in_bank;
    wire [255:0]       in_data;
    wire [LANES-1:0]   in_end_valid;
    wire               in_end_bank;
    wire [40:0]        in_end_data;
    wire [LANES-1:0]   out_credit;
    wire [LANES-1:0]   out_done;
    wire [LANES-1:0]   out_done_bank;
    wire [LANES-1:0]   row_valid;
    wire [LANES-1:0]   row_end;
    wire [64*LANES-1:0] row_data;
    wire [LANES-1:0]   row_null;
    wire [LANES-1:0]   row_start;
    wire [LANES-1:0]   row_credit;
    wire [LANES-1:0]   end_sent;
    wire [15:0]        end_sequence;
    wire [LANES-1:0]   block_output;
    wire [2*LANES-1:0] output_hold;
    wire               merge_valid;

    wire [4*LANES-1:0] lane_scan_out;

    // Reset synchronizer and a two-stage reset tree. The lanes get the core reset alone,
    // because their BIST runs under bist_mode, which holds only their functional logic in reset.
    // bist_mode joins the units' reset at the last stage, one register after the synchronizer,
    // as it does in each lane, so a bist_mode of one cycle resets units and lanes on the same edge.
    reg core_rst_n_q;
    reg lane_rst_n_q;
    reg unit_rst_n_q;
    reg merge_rst_n_q;
    wire input_enable;
    wire output_enable;

    rdec_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (rst_n_sync)
    );

    always @(posedge clk) begin
        core_rst_n_q <= rst_n_sync;
        lane_rst_n_q <= core_rst_n_q;
        unit_rst_n_q <= core_rst_n_q & ~bist_mode;
    end

    // The merge fills the east strip, so it gets a reset register of its own there. It takes the lanes' stage,
    // a cycle after the other units, since its rows come only from the lanes, and an equal register would be
    // merged with unit_rst_n_q in synthesis.
    always @(posedge clk) begin
        merge_rst_n_q <= lane_rst_n_q & ~bist_mode;
    end

    // Both stream handshakes close from the asynchronous edge of the reset, and from the cycle after the
    // synchronized bist_mode rises, a cycle ahead of the units' reset registers. Otherwise a beat taken at the edge
    // that resets the unit behind the port would be lost.
    assign input_enable = rst_n_sync & unit_rst_n_q & ~bist_mode;
    assign output_enable = rst_n_sync & merge_rst_n_q & ~bist_mode;
    assign s_axis_tready = ingress_ready & input_enable;
    assign m_axis_tvalid = merge_valid & output_enable;

    // The top's own chains are stitched in the layout
    assign scan_out = {{TOP_CHAINS{1'b0}}, lane_scan_out};

    // Test access
    rdec_tap #(
        .LANES (LANES)
    ) u_tap (
        .tck               (tck),
        .trst_n            (trst_n),
        .tms               (tms),
        .tdi               (tdi),
        .tdo               (tdo),
        .test_mode         (test_mode_tck),
        .bist_mode         (bist_mode_tck),
        .bist_mask         (bist_mask_tck),
        .bist_start_toggle (bist_start_toggle_tck),
        .bist_done_tck     (bist_done_tck),
        .bist_status       (bist_status)
    );

    rdec_test_sync #(
        .LANES (LANES)
    ) u_test_sync (
        .clk                   (clk),
        .tck                   (tck),
        .trst_n                (trst_n),
        .test_mode_tck         (test_mode_tck),
        .bist_mode_tck         (bist_mode_tck),
        .bist_mask_tck         (bist_mask_tck),
        .bist_start_toggle_tck (bist_start_toggle_tck),
        .test_mode             (test_mode),
        .bist_mode             (bist_mode),
        .bist_start            (bist_start),
        .bist_done             (bist_done),
        .bist_done_tck         (bist_done_tck)
    );

    // The start pulse leaves for the lanes from a register, like every other lane input
    always @(posedge clk) begin
        lane_bist_start_q <= bist_start;
    end

    // Stream units
    rdec_ingress #(
        .LANES (LANES)
    ) u_ingress (
        .clk           (clk),
        .rst_n         (unit_rst_n_q),
        .scan_en       (scan_en),
        .port_enable   (input_enable),
        .bist_run      (|bist_start),
        .s_valid       (s_axis_tvalid),
        .s_ready       (ingress_ready),
        .s_data        (s_axis_tdata),
        .s_keep        (s_axis_tkeep),
        .s_last        (s_axis_tlast),
        .s_id          (s_axis_tid),
        .s_user        (s_axis_tuser),
        .next_valid    (next_valid),
        .next_lane     (next_lane),
        .next_bank     (next_bank),
        .take_next     (take_next),
        .bind_slot     (bind_slot),
        .bind_sequence (bind_sequence),
        .slot_held     (slot_held),
        .has_credit    (has_credit),
        .send          (send),
        .send_lanes    (send_lanes),
        .send_kind     (send_kind),
        .send_bank     (send_bank),
        .send_data     (send_data),
        .end_send      (end_send),
        .end_lanes     (end_lanes),
        .end_bank      (end_bank),
        .end_word      (end_word),
        .send_sequence (send_sequence)
    );

    rdec_dispatch #(
        .LANES (LANES)
    ) u_dispatch (
        .clk           (clk),
        .rst_n         (unit_rst_n_q),
        .scan_en       (scan_en),
        .next_valid    (next_valid),
        .next_lane     (next_lane),
        .next_bank     (next_bank),
        .take_next     (take_next),
        .bind_slot     (bind_slot),
        .bind_sequence (bind_sequence),
        .slot_held     (slot_held),
        .has_credit    (has_credit),
        .send          (send),
        .send_lanes    (send_lanes),
        .send_kind     (send_kind),
        .send_bank     (send_bank),
        .send_data     (send_data),
        .end_send      (end_send),
        .end_lanes     (end_lanes),
        .end_bank      (end_bank),
        .end_word      (end_word),
        .send_sequence (send_sequence),
        .in_valid      (in_valid),
        .in_kind       (in_kind),
        .in_bank       (in_bank),
        .in_data       (in_data),
        .in_end_valid  (in_end_valid),
        .in_end_bank   (in_end_bank),
        .in_end_data   (in_end_data),
        .out_credit    (out_credit),
        .out_done      (out_done),
        .out_done_bank (out_done_bank),
        .end_sent      (end_sent),
        .end_sequence  (end_sequence),
        .block_output  (block_output),
        .output_hold   (output_hold)
    );

    rdec_merge #(
        .LANES (LANES)
    ) u_merge (
        .clk            (clk),
        .rst_n          (merge_rst_n_q),
        .scan_en        (scan_en),
        .port_enable    (output_enable),
        .lane_valid     (row_valid),
        .lane_end       (row_end),
        .lane_data      (row_data),
        .lane_null      (row_null),
        .lane_row_start (row_start),
        .lane_credit    (row_credit),
        .end_sent       (end_sent),
        .end_sequence   (end_sequence),
        .block_output   (block_output),
        .output_hold    (output_hold),
        .m_valid        (merge_valid),
        .m_ready        (m_axis_tready),
        .m_data         (m_axis_tdata),
        .m_keep         (m_axis_tkeep),
        .m_last         (m_axis_tlast),
        .m_user         (m_axis_tuser)
    );

    // Decode lanes
    // The lanes are instantiated by name, so that every level and script sees u_lane0 to u_lane7;
    // LANES was set to 8 from the placed cell counts, and another value does not elaborate.
    rdec_lane u_lane0 (
        .clk           (clk),
        .rst_n         (lane_rst_n_q),
        .test_mode     (test_mode),
        .bist_mode     (bist_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[3:0]),
        .scan_out      (lane_scan_out[3:0]),
        .in_valid      (in_valid[0]),
        .in_kind       (in_kind),
        .in_bank       (in_bank),
        .in_data       (in_data),
        .in_end_valid  (in_end_valid[0]),
        .in_end_bank   (in_end_bank),
        .in_end_data   (in_end_data),
        .out_credit    (out_credit[0]),
        .out_valid     (row_valid[0]),
        .out_end       (row_end[0]),
        .out_data      (row_data[63:0]),
        .out_null      (row_null[0]),
        .out_row_start (row_start[0]),
        .in_credit     (row_credit[0]),
        .out_done      (out_done[0]),
        .out_done_bank (out_done_bank[0]),
        .bist_start    (lane_bist_start_q[0]),
        .bist_done     (bist_done[0]),
        .bist_fail     (bist_fail[0]),
        .bist_macro    (bist_macro[2:0]),
        .bist_addr     (bist_addr[7:0])
    );

    rdec_lane u_lane1 (
        .clk           (clk),
        .rst_n         (lane_rst_n_q),
        .test_mode     (test_mode),
        .bist_mode     (bist_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7:4]),
        .scan_out      (lane_scan_out[7:4]),
        .in_valid      (in_valid[1]),
        .in_kind       (in_kind),
        .in_bank       (in_bank),
        .in_data       (in_data),
        .in_end_valid  (in_end_valid[1]),
        .in_end_bank   (in_end_bank),
        .in_end_data   (in_end_data),
        .out_credit    (out_credit[1]),
        .out_valid     (row_valid[1]),
        .out_end       (row_end[1]),
        .out_data      (row_data[127:64]),
        .out_null      (row_null[1]),
        .out_row_start (row_start[1]),
        .in_credit     (row_credit[1]),
        .out_done      (out_done[1]),
        .out_done_bank (out_done_bank[1]),
        .bist_start    (lane_bist_start_q[1]),
        .bist_done     (bist_done[1]),
        .bist_fail     (bist_fail[1]),
        .bist_macro    (bist_macro[5:3]),
        .bist_addr     (bist_addr[15:8])
    );

    rdec_lane u_lane2 (
        .clk           (clk),
        .rst_n         (lane_rst_n_q),
        .test_mode     (test_mode),
        .bist_mode     (bist_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[11:8]),
        .scan_out      (lane_scan_out[11:8]),
        .in_valid      (in_valid[2]),
        .in_kind       (in_kind),
        .in_bank       (in_bank),
        .in_data       (in_data),
        .in_end_valid  (in_end_valid[2]),
        .in_end_bank   (in_end_bank),
        .in_end_data   (in_end_data),
        .out_credit    (out_credit[2]),
        .out_valid     (row_valid[2]),
        .out_end       (row_end[2]),
        .out_data      (row_data[191:128]),
        .out_null      (row_null[2]),
        .out_row_start (row_start[2]),
        .in_credit     (row_credit[2]),
        .out_done      (out_done[2]),
        .out_done_bank (out_done_bank[2]),
        .bist_start    (lane_bist_start_q[2]),
        .bist_done     (bist_done[2]),
        .bist_fail     (bist_fail[2]),
        .bist_macro    (bist_macro[8:6]),
        .bist_addr     (bist_addr[23:16])
    );

    rdec_lane u_lane3 (
        .clk           (clk),
        .rst_n         (lane_rst_n_q),
        .test_mode     (test_mode),
        .bist_mode     (bist_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[15:12]),
        .scan_out      (lane_scan_out[15:12]),
        .in_valid      (in_valid[3]),
        .in_kind       (in_kind),
        .in_bank       (in_bank),
        .in_data       (in_data),
        .in_end_valid  (in_end_valid[3]),
        .in_end_bank   (in_end_bank),
        .in_end_data   (in_end_data),
        .out_credit    (out_credit[3]),
        .out_valid     (row_valid[3]),
        .out_end       (row_end[3]),
        .out_data      (row_data[255:192]),
        .out_null      (row_null[3]),
        .out_row_start (row_start[3]),
        .in_credit     (row_credit[3]),
        .out_done      (out_done[3]),
        .out_done_bank (out_done_bank[3]),
        .bist_start    (lane_bist_start_q[3]),
        .bist_done     (bist_done[3]),
        .bist_fail     (bist_fail[3]),
        .bist_macro    (bist_macro[11:9]),
        .bist_addr     (bist_addr[31:24])
    );

    rdec_lane u_lane4 (
        .clk           (clk),
        .rst_n         (lane_rst_n_q),
        .test_mode     (test_mode),
        .bist_mode     (bist_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[19:16]),
        .scan_out      (lane_scan_out[19:16]),
        .in_valid      (in_valid[4]),
        .in_kind       (in_kind),
        .in_bank       (in_bank),
        .in_data       (in_data),
        .in_end_valid  (in_end_valid[4]),
        .in_end_bank   (in_end_bank),
        .in_end_data   (in_end_data),
        .out_credit    (out_credit[4]),
        .out_valid     (row_valid[4]),
        .out_end       (row_end[4]),
        .out_data      (row_data[319:256]),
        .out_null      (row_null[4]),
        .out_row_start (row_start[4]),
        .in_credit     (row_credit[4]),
        .out_done      (out_done[4]),
        .out_done_bank (out_done_bank[4]),
        .bist_start    (lane_bist_start_q[4]),
        .bist_done     (bist_done[4]),
        .bist_fail     (bist_fail[4]),
        .bist_macro    (bist_macro[14:12]),
        .bist_addr     (bist_addr[39:32])
    );

    rdec_lane u_lane5 (
        .clk           (clk),
        .rst_n         (lane_rst_n_q),
        .test_mode     (test_mode),
        .bist_mode     (bist_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[23:20]),
        .scan_out      (lane_scan_out[23:20]),
        .in_valid      (in_valid[5]),
        .in_kind       (in_kind),
        .in_bank       (in_bank),
        .in_data       (in_data),
        .in_end_valid  (in_end_valid[5]),
        .in_end_bank   (in_end_bank),
        .in_end_data   (in_end_data),
        .out_credit    (out_credit[5]),
        .out_valid     (row_valid[5]),
        .out_end       (row_end[5]),
        .out_data      (row_data[383:320]),
        .out_null      (row_null[5]),
        .out_row_start (row_start[5]),
        .in_credit     (row_credit[5]),
        .out_done      (out_done[5]),
        .out_done_bank (out_done_bank[5]),
        .bist_start    (lane_bist_start_q[5]),
        .bist_done     (bist_done[5]),
        .bist_fail     (bist_fail[5]),
        .bist_macro    (bist_macro[17:15]),
        .bist_addr     (bist_addr[47:40])
    );

    rdec_lane u_lane6 (
        .clk           (clk),
        .rst_n         (lane_rst_n_q),
        .test_mode     (test_mode),
        .bist_mode     (bist_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[27:24]),
        .scan_out      (lane_scan_out[27:24]),
        .in_valid      (in_valid[6]),
        .in_kind       (in_kind),
        .in_bank       (in_bank),
        .in_data       (in_data),
        .in_end_valid  (in_end_valid[6]),
        .in_end_bank   (in_end_bank),
        .in_end_data   (in_end_data),
        .out_credit    (out_credit[6]),
        .out_valid     (row_valid[6]),
        .out_end       (row_end[6]),
        .out_data      (row_data[447:384]),
        .out_null      (row_null[6]),
        .out_row_start (row_start[6]),
        .in_credit     (row_credit[6]),
        .out_done      (out_done[6]),
        .out_done_bank (out_done_bank[6]),
        .bist_start    (lane_bist_start_q[6]),
        .bist_done     (bist_done[6]),
        .bist_fail     (bist_fail[6]),
        .bist_macro    (bist_macro[20:18]),
        .bist_addr     (bist_addr[55:48])
    );

    rdec_lane u_lane7 (
        .clk           (clk),
        .rst_n         (lane_rst_n_q),
        .test_mode     (test_mode),
        .bist_mode     (bist_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[31:28]),
        .scan_out      (lane_scan_out[31:28]),
        .in_valid      (in_valid[7]),
        .in_kind       (in_kind),
        .in_bank       (in_bank),
        .in_data       (in_data),
        .in_end_valid  (in_end_valid[7]),
        .in_end_bank   (in_end_bank),
        .in_end_data   (in_end_data),
        .out_credit    (out_credit[7]),
        .out_valid     (row_valid[7]),
        .out_end       (row_end[7]),
        .out_data      (row_data[511:448]),
        .out_null      (row_null[7]),
        .out_row_start (row_start[7]),
        .in_credit     (row_credit[7]),
        .out_done      (out_done[7]),
        .out_done_bank (out_done_bank[7]),
        .bist_start    (lane_bist_start_q[7]),
        .bist_done     (bist_done[7]),
        .bist_fail     (bist_fail[7]),
        .bist_macro    (bist_macro[23:21]),
        .bist_addr     (bist_addr[63:56])
    );

    // BIST status words
    genvar index;
    generate
        for (index = 0; index < LANES; index = index + 1) begin : status
            assign bist_status[13*index +: 13] = {bist_addr[8*index +: 8], bist_macro[3*index +: 3], bist_fail[index], bist_done[index]};
        end
    endgenerate

endmodule
