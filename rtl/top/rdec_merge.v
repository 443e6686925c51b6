// Output stream back end. Each lane's row link is registered where it arrives and then written
// into eight slot columns, one for each slot position of an output beat, so a beat is read out
// of the column heads without a shift.
// A beat is complete when it holds eight slots and the next entry has arrived, or when the
// block end arrives; it then waits in the lane's beat queue. One lane with a complete beat is
// granted each cycle, round-robin, and its beat is read into the read-out register in the next
// cycle, then into the output register and skid at the east pins. The read frees the beat's
// entries, and they go back to the lane as credits, one a cycle.
// The merge spans the whole height of the east strip, so each lane keeps its own copy of the
// granted beat's registers, and each beat carries the count of its row starts. Apart from the
// grant's request to the arbiter and its answer, no path crosses the strip twice in a cycle.
// A block is not granted while dispatch holds its tag position, which it does until every older
// block with the same sequence number has had its last beat read.
module rdec_merge #(
    parameter LANES = 8
) (
    input                 clk,
    input                 rst_n,
    input                 scan_en,
    input                 port_enable,

    input  [LANES-1:0]    lane_valid,
    input  [LANES-1:0]    lane_end,
    input  [LANES*64-1:0] lane_data,
    input  [LANES-1:0]    lane_null,
    input  [LANES-1:0]    lane_row_start,
    output [LANES-1:0]    lane_credit,

    input  [LANES-1:0]    end_sent,
    input  [15:0]         end_sequence,
    output [LANES-1:0]    block_output,
    input  [2*LANES-1:0]  output_hold,

    output                m_valid,
    input                 m_ready,
    output [511:0]        m_data,
    output [63:0]         m_keep,
    output                m_last,
    output [55:0]         m_user
);

    // A lane has at most fourteen entries here, its credits, from at most two blocks, because
    // dispatch binds no third block to the lane until the older one has left the merge. The
    // older block's end entry holds a credit until its last beat is read. Slot positions 0 and 1
    // then hold up to three entries (a full beat and the next beat of one block, and the first
    // beat of the other), positions 2 to 5 up to two, and positions 6 and 7 one.
    localparam SLOTS = 16;

    // Slot entry, {row start, null, data}
    localparam WORD = 66;

    // Beat queue entry, {first slot starts a row, row starts, flags, last, slots}
    localparam BEAT_INFO = 18;

    localparam BEAT = 577;

    integer lane;

    // Slot columns within a lane's slot store
    function integer column_base;
        input integer column;
        begin
            column_base = (column <= 2) ? 3 * column : ((column <= 6) ? 2 * column + 2 : column + 8);
        end
    endfunction

    function [1:0] column_depth;
        input integer column;
        begin
            column_depth = (column <= 1) ? 2'd3 : ((column <= 5) ? 2'd2 : 2'd1);
        end
    endfunction

    // Assertions hold once reset has acted: in a gate-level simulation the flops start at any
    // value, the reset synchronizer's included, until its first clock edge
    reg checks_armed;

    initial checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    // Grant and read-out handshake
    reg                beat_valid_q;
    reg  [LANES-1:0]   grant_lanes;
    wire               beat_push;
    wire               beat_free;
    reg                read_valid_q;
    reg                skid_valid_q;
    wire               read_push;

    // Slot entries and column heads
    wire [LANES*SLOTS*WORD-1:0]  store;
    wire [LANES*SLOTS-1:0]       head;

    // Per-lane state seen by the shared logic
    wire [LANES-1:0]             eligible;
    wire [LANES*BEAT-1:0]        lane_read;

    // Store reset
    // The column and beat queue pointers, the fill counts and the row counts take the reset a
    // cycle late from this register, because the unit reset reaching them across the strip
    // missed setup. Nothing moves them in the cycle after a reset: the link valid bits, the beat
    // counts and the grant are reset on time, so no entry is written or read and no beat is
    // granted, and the state is reset before any of it is used.
    reg store_rst_n_q;

    always @(posedge clk) begin
        store_rst_n_q <= rst_n;
    end

    // Row link input registers
    // The link crosses most of the die to reach the east strip, so every bit is registered here
    // before any logic. Only the valid bits need a reset.
    reg  [LANES-1:0]    link_valid_q;
    reg  [LANES-1:0]    link_end_q;
    reg  [LANES*64-1:0] link_data_q;
    reg  [LANES-1:0]    link_null_q;
    reg  [LANES-1:0]    link_row_start_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            link_valid_q <= {LANES{1'b0}};
        end
        else begin
            link_valid_q <= lane_valid;
        end
    end

    always @(posedge clk) begin
        link_end_q <= lane_end;
        link_data_q <= lane_data;
        link_null_q <= lane_null;
        link_row_start_q <= lane_row_start;
    end

    // Output holds, by lane and tag position
    // They cross the die from dispatch, so they are registered here like the row links.
    reg [2*LANES-1:0] hold_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            hold_q <= {2*LANES{1'b0}};
        end
        else begin
            hold_q <= output_hold;
        end
    end

    // Lane slot columns and beat queues

    genvar lane_index;
    genvar column_index;
    genvar entry_index;
    generate
        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin : g_lane
            reg  [3:0]             fill_q;
            wire [3*BEAT_INFO-1:0] beats;
            reg  [1:0]             beat_write_q;
            reg  [1:0]             beat_read_q;
            reg  [1:0]             beat_count_q;
            reg  [3:0]             owed_q;
            reg                    credit_q;
            reg                    tag_write_q;
            reg                    tag_read_q;
            wire [31:0]            tags;
            reg  [15:0]            rows_q;
            reg  [15:0]            rows_before_q;
            wire                   rows_clk;
            reg                    granted_q;
            reg  [3:0]             beat_slots_q;
            reg  [7:0]             beat_mask_q;
            reg                    beat_last_q;
            reg  [7:0]             beat_flags_q;
            reg  [3:0]             starts_q;
            reg                    first_start_q;
            reg  [3:0]             beat_starts_q;
            reg                    beat_first_start_q;
            reg                    popped_q;
            reg  [3:0]             popped_starts_q;
            reg                    popped_last_q;
            reg  [7:0]             head_mask;
            wire [BEAT_INFO-1:0]   head_beat;
            wire                   ready;
            wire [15:0]            tag;
            wire [15:0]            record;
            integer                mask_slot;
            wire                   slot_write;
            wire                   end_write;
            wire                   full_beat;
            wire [2:0]             column;
            wire                   beat_write;
            wire [BEAT_INFO-1:0]   beat_info;
            wire                   pop;
            wire [3:0]             owed;
            wire [7:0]             column_pop;

            assign slot_write = link_valid_q[lane_index] & ~link_end_q[lane_index];
            assign end_write = link_valid_q[lane_index] & link_end_q[lane_index];

            // A ninth slot closes the beat before it as a full beat that is not the last
            assign full_beat = fill_q == 4'd8;
            assign column = full_beat ? 3'd0 : fill_q[2:0];
            assign beat_write = end_write | (slot_write & full_beat);
            assign beat_info = {first_start_q, starts_q, end_write ? link_data_q[64*lane_index +: 8] : 8'd0, end_write, fill_q};

            always @(posedge clk) begin
                if (!store_rst_n_q) begin
                    fill_q <= 4'd0;
                end
                else if (end_write) begin
                    fill_q <= 4'd0;
                end
                else if (slot_write) begin
                    fill_q <= full_beat ? 4'd1 : fill_q + 4'd1;
                end
            end

            // Row starts of the beat being filled, counted as its slots arrive
            // The count travels with the beat, so the row count is kept without gathering the
            // start bits from every column of the strip.
            always @(posedge clk) begin
                if (!store_rst_n_q || end_write) begin
                    starts_q <= 4'd0;
                end
                else if (slot_write) begin
                    starts_q <= (full_beat ? 4'd0 : starts_q) + {3'd0, link_row_start_q[lane_index]};
                end
            end

            always @(posedge clk) begin
                if (slot_write && column == 3'd0) begin
                    first_start_q <= link_row_start_q[lane_index];
                end
            end

            // Slot entries
            for (column_index = 0; column_index < 8; column_index = column_index + 1) begin : g_column
                localparam [1:0] DEPTH = column_depth(column_index);
                localparam [1:0] LAST = column_depth(column_index) - 2'd1;

                localparam integer FIRST = column_base(column_index);
                localparam integer NEXT_FIRST = column_base(column_index + 1);

                reg  [1:0]      write_q;
                reg  [1:0]      read_q;
                reg  [1:0]      count_q;
                wire            write;
                integer         read_entry;
                reg  [WORD-1:0] word;

                assign write = slot_write & (column == column_index);
                assign column_pop[column_index] = beat_push & beat_mask_q[column_index];

                for (entry_index = 0; entry_index < column_depth(column_index); entry_index = entry_index + 1) begin : g_entry
                    wire            entry_clk;
                    reg  [WORD-1:0] entry_q;

                    rdec_clock_gate u_gate_entry (
                        .clk       (clk),
                        .enable    (write & (write_q == entry_index)),
                        .scan_en   (scan_en),
                        .gated_clk (entry_clk)
                    );

                    always @(posedge entry_clk) begin
                        entry_q <= {link_row_start_q[lane_index], link_null_q[lane_index], link_data_q[64*lane_index +: 64]};
                    end

                    assign store[(lane_index*SLOTS + column_base(column_index) + entry_index)*WORD +: WORD] = entry_q;
                    assign head[lane_index*SLOTS + column_base(column_index) + entry_index] = read_q == entry_index;
                end

                always @(posedge clk) begin
                    if (!store_rst_n_q) begin
                        write_q <= 2'd0;
                        read_q <= 2'd0;
                        count_q <= 2'd0;
                    end
                    else begin
                        if (write) begin
                            write_q <= (write_q == LAST) ? 2'd0 : write_q + 2'd1;
                        end
                        if (column_pop[column_index]) begin
                            read_q <= (read_q == LAST) ? 2'd0 : read_q + 2'd1;
                        end
                        count_q <= count_q + {1'b0, write} - {1'b0, column_pop[column_index]};
                    end
                end

                // Column limit of the two-block bound
                always @(posedge clk) begin
                    if (rst_n && checks_armed) begin
                        assert (!(write && count_q == DEPTH && !column_pop[column_index]));
                    end
                end

                // Head entry, zero unless the column is in the granted beat
                always @(*) begin
                    word = {WORD{1'b0}};
                    for (read_entry = FIRST; read_entry < NEXT_FIRST; read_entry = read_entry + 1) begin
                        word = word | ({WORD{head[lane_index*SLOTS + read_entry] & beat_mask_q[column_index]}} & store[(lane_index*SLOTS + read_entry)*WORD +: WORD]);
                    end
                end

                assign lane_read[BEAT*lane_index + 64*column_index +: 64] = word[63:0];
                assign lane_read[BEAT*lane_index + 552 + column_index] = word[64];
                assign lane_read[BEAT*lane_index + 544 + column_index] = word[65];
            end

            // Complete beats
            for (entry_index = 0; entry_index < 3; entry_index = entry_index + 1) begin : g_beat
                wire                 beat_clk;
                reg  [BEAT_INFO-1:0] info_q;

                rdec_clock_gate u_gate_beat (
                    .clk       (clk),
                    .enable    (beat_write & (beat_write_q == entry_index)),
                    .scan_en   (scan_en),
                    .gated_clk (beat_clk)
                );

                always @(posedge beat_clk) begin
                    info_q <= beat_info;
                end

                assign beats[BEAT_INFO*entry_index +: BEAT_INFO] = info_q;
            end

            always @(posedge clk) begin
                if (!store_rst_n_q) begin
                    beat_write_q <= 2'd0;
                    beat_read_q <= 2'd0;
                end
                else begin
                    if (beat_write) begin
                        beat_write_q <= (beat_write_q == 2'd2) ? 2'd0 : beat_write_q + 2'd1;
                    end
                    if (pop) begin
                        beat_read_q <= (beat_read_q == 2'd2) ? 2'd0 : beat_read_q + 2'd1;
                    end
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    beat_count_q <= 2'd0;
                end
                else begin
                    beat_count_q <= beat_count_q + {1'b0, beat_write} - {1'b0, pop};
                end
            end

            // Granted beat
            // The grant and the beat's slot mask are registered for each lane, one mask bit for
            // each column, because one shared copy fanned out over the whole strip and the gather
            // came back to it in the same cycle. The mask is zero while another lane holds the
            // grant, so a column pops on beat_push and its own mask bit alone.
            // A beat completed by this cycle's entry can be granted at once.
            assign ready = (beat_count_q != 2'd0) | beat_write;
            assign head_beat = (beat_count_q != 2'd0) ? beats[BEAT_INFO*beat_read_q +: BEAT_INFO] : beat_info;
            // The lane being read out is not granted again until its queue has moved on
            assign eligible[lane_index] = ready & ~granted_q & ~hold_q[2*lane_index + tag_read_q];

            always @(*) begin
                for (mask_slot = 0; mask_slot < 8; mask_slot = mask_slot + 1) begin
                    head_mask[mask_slot] = mask_slot < head_beat[3:0];
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    granted_q <= 1'b0;
                end
                else if (beat_free) begin
                    granted_q <= grant_lanes[lane_index];
                end
            end

            always @(posedge clk) begin
                if (beat_free) begin
                    beat_slots_q <= head_beat[3:0];
                    beat_mask_q <= grant_lanes[lane_index] ? head_mask : 8'd0;
                    beat_last_q <= head_beat[4];
                    beat_flags_q <= head_beat[12:5];
                    beat_starts_q <= head_beat[16:13];
                    beat_first_start_q <= head_beat[17];
                end
            end

            // Credits owed to the lane, one pulse a cycle, the first in the cycle after the read
            assign pop = beat_push & granted_q;
            assign owed = owed_q + (pop ? beat_slots_q + {3'd0, beat_last_q} : 4'd0);

            always @(posedge clk) begin
                if (!rst_n) begin
                    owed_q <= 4'd0;
                    credit_q <= 1'b0;
                end
                else begin
                    owed_q <= owed - {3'd0, owed != 4'd0};
                    credit_q <= owed != 4'd0;
                end
            end

            // Block tags in block end order
            for (entry_index = 0; entry_index < 2; entry_index = entry_index + 1) begin : g_tag
                wire        tag_clk;
                reg  [15:0] sequence_q;

                rdec_clock_gate u_gate_tag (
                    .clk       (clk),
                    .enable    (end_sent[lane_index] & (tag_write_q == entry_index)),
                    .scan_en   (scan_en),
                    .gated_clk (tag_clk)
                );

                always @(posedge tag_clk) begin
                    sequence_q <= end_sequence;
                end

                assign tags[16*entry_index +: 16] = sequence_q;
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    tag_write_q <= 1'b0;
                    tag_read_q <= 1'b0;
                end
                else begin
                    if (end_sent[lane_index]) begin
                        tag_write_q <= ~tag_write_q;
                    end
                    if (pop && beat_last_q) begin
                        tag_read_q <= ~tag_read_q;
                    end
                end
            end

            // Hold in time
            // A tag position's hold reaches hold_q two cycles after its end word, and the block
            // is not granted before then.
            reg fresh_q;
            reg fresh_position_q;

            always @(posedge clk) begin
                fresh_q <= end_sent[lane_index];
                fresh_position_q <= tag_write_q;
            end

            always @(posedge clk) begin
                if (rst_n && checks_armed) begin
                    assert (!(grant_lanes[lane_index] && end_sent[lane_index] && tag_write_q == tag_read_q));
                    assert (!(grant_lanes[lane_index] && fresh_q && fresh_position_q == tag_read_q));
                end
            end

            // Beat read last cycle
            // The count and last flag are taken every cycle, and popped_q tells whether they
            // belong to a read beat.
            always @(posedge clk) begin
                if (!rst_n) begin
                    popped_q <= 1'b0;
                end
                else begin
                    popped_q <= pop;
                end
            end

            always @(posedge clk) begin
                popped_starts_q <= beat_starts_q;
                popped_last_q <= beat_last_q;
            end

            // Rows output so far in the current block, and that count less one for a beat
            // that starts inside a row
            rdec_clock_gate u_gate_rows (
                .clk       (clk),
                .enable    (popped_q | ~store_rst_n_q),
                .scan_en   (scan_en),
                .gated_clk (rows_clk)
            );

            always @(posedge rows_clk) begin
                if (!store_rst_n_q || popped_last_q) begin
                    rows_q <= 16'd0;
                    rows_before_q <= 16'hffff;
                end
                else begin
                    rows_q <= rows_q + {12'd0, popped_starts_q};
                    rows_before_q <= rows_before_q + {12'd0, popped_starts_q};
                end
            end

            // The lane's share of the read-out beat, zero unless it holds the grant
            // A beat that starts inside a row carries the index of that row.
            assign tag = tags[16*tag_read_q +: 16];
            assign record = ((beat_slots_q != 4'd0) & ~beat_first_start_q) ? rows_before_q : rows_q;
            assign lane_read[BEAT*lane_index + 512 +: 32] = granted_q ? {record, tag} : 32'd0;
            assign lane_read[BEAT*lane_index + 560 +: 8] = (granted_q & beat_last_q) ? beat_flags_q : 8'd0;
            assign lane_read[BEAT*lane_index + 568 +: 8] = beat_mask_q;
            assign lane_read[BEAT*lane_index + 576] = granted_q & beat_last_q;

            assign lane_credit[lane_index] = credit_q;
            // Blocks out of the merge, for the dispatch count
            assign block_output[lane_index] = pop & beat_last_q;

            // Beat queue limit
            always @(posedge clk) begin
                if (rst_n && checks_armed) begin
                    assert (!(beat_write && beat_count_q == 2'd3 && !pop));
                end
            end
        end
    endgenerate

    // Round-robin grant

    reg  [2:0] pointer_q;
    reg  [3:0] grant;

    always @(*) begin
        grant = 4'd0;
        for (lane = LANES - 1; lane >= 0; lane = lane - 1) begin
            if (eligible[lane]) begin
                grant = {1'b1, lane[2:0]};
            end
        end
        for (lane = LANES - 1; lane >= 0; lane = lane - 1) begin
            if (eligible[lane] && lane > pointer_q) begin
                grant = {1'b1, lane[2:0]};
            end
        end
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            grant_lanes[lane] = grant[3] & (grant[2:0] == lane[2:0]);
        end
    end

    assign read_push = read_valid_q & ~skid_valid_q;
    assign beat_push = beat_valid_q & (~read_valid_q | read_push);
    assign beat_free = ~beat_valid_q | beat_push;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid_q <= 1'b0;
            pointer_q <= LANES[2:0] - 3'd1;
        end
        else if (beat_free) begin
            beat_valid_q <= grant[3];
            if (grant[3]) begin
                pointer_q <= grant[2:0];
            end
        end
    end

    // Beat read-out
    // Every lane but the granted one gives zero.

    reg  [BEAT-1:0] beat;
    integer         read_lane;

    always @(*) begin
        beat = {BEAT{1'b0}};
        for (read_lane = 0; read_lane < LANES; read_lane = read_lane + 1) begin
            beat = beat | lane_read[BEAT*read_lane +: BEAT];
        end
    end

    // Read-out register
    // The gather from every lane's columns spans the whole east strip, so it gets a cycle of
    // its own ahead of the output register at the pins.
    reg  [BEAT-1:0] read_beat_q;
    wire            read_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid_q <= 1'b0;
        end
        else if (beat_push || read_push) begin
            read_valid_q <= beat_push;
        end
    end

    rdec_clock_gate u_gate_read (
        .clk       (clk),
        .enable    (beat_push),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always @(posedge read_clk) begin
        read_beat_q <= beat;
    end

    // Output register and skid

    reg              out_valid_q;
    reg  [BEAT-10:0] out_beat_q;
    reg  [BEAT-1:0]  skid_beat_q;
    reg              out_last_q;
    reg  [7:0]       out_mask_q;
    reg  [8:0]       skid_select_q;
    wire             out_take;
    wire             out_free;
    wire             out_pending;
    wire             out_load;
    wire             skid_load;
    wire [BEAT-1:0]  out_next;
    wire             out_clk;
    wire             skid_clk;

    assign out_take = out_valid_q & m_ready & port_enable;
    assign out_free = ~out_valid_q | out_take;
    assign out_pending = skid_valid_q | read_valid_q;
    assign out_load = out_free & out_pending;
    assign skid_load = ~out_free & read_push;

    // Skid flag copies
    // Each slot's part of the output register, and the tags' part, is steered by its own copy of
    // skid_valid_q, because one flag's fanout of 577 over the height of the strip missed setup
    // after routing. Each copy follows its own state, so synthesis does not merge the copies.
    always @(posedge clk) begin
        if (!rst_n) begin
            skid_select_q <= 9'd0;
        end
        else begin
            skid_select_q <= {9{~out_free}} & (skid_select_q | {9{read_valid_q}});
        end
    end

    genvar slot_index;
    generate
        for (slot_index = 0; slot_index < 8; slot_index = slot_index + 1) begin : g_slot
            assign out_next[64*slot_index +: 64] = skid_select_q[slot_index] ? skid_beat_q[64*slot_index +: 64] : read_beat_q[64*slot_index +: 64];
        end
    endgenerate

    assign out_next[BEAT-1:512] = skid_select_q[8] ? skid_beat_q[BEAT-1:512] : read_beat_q[BEAT-1:512];

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
            skid_valid_q <= 1'b0;
            out_last_q <= 1'b0;
            out_mask_q <= 8'd0;
        end
        else begin
            if (out_free) begin
                out_valid_q <= out_pending;
            end
            skid_valid_q <= skid_valid_q ? ~out_free : skid_load;
            if (out_load) begin
                out_last_q <= out_next[BEAT-1];
                out_mask_q <= out_next[BEAT-2 -: 8];
            end
        end
    end

    rdec_clock_gate u_gate_output (
        .clk       (clk),
        .enable    (out_load),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    rdec_clock_gate u_gate_skid (
        .clk       (clk),
        .enable    (skid_load),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always @(posedge out_clk) begin
        out_beat_q <= out_next[BEAT-10:0];
    end

    always @(posedge skid_clk) begin
        skid_beat_q <= read_beat_q;
    end

    assign m_valid = out_valid_q;
    assign m_data = out_beat_q[511:0];
    assign m_user = out_beat_q[567:512];
    assign m_last = out_last_q;

    genvar keep_index;
    generate
        for (keep_index = 0; keep_index < 8; keep_index = keep_index + 1) begin : g_keep
            assign m_keep[8*keep_index +: 8] = {8{out_mask_q[keep_index]}};
        end
    endgenerate

endmodule
