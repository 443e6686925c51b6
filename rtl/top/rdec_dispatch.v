// Lane binding, landing credits and the broadcast link registers, beside the ingress in the west strip.
// The binding for the next block frame is chosen a cycle ahead, round-robin over the lanes
// that have a free bank and fewer than two blocks not yet out of the merge. A bank stays busy
// from the block's first beat until the lane's done for it. Every beat sent takes a credit of
// each lane it goes to, and the lane's credit pulse gives it back. A block end word travels on
// its own field and takes no credit. A take from the ingress
// arrives late, so it only selects the next binding, and the busy banks and counts take it a
// cycle later.
// Sequence numbers come back after 65,536 blocks, while an older block with the same number can
// still be in flight (its frame left open, or its rows still going out). Each block in flight
// keeps its number and the entries of the blocks that held that number when it was taken, and the
// merge holds its output until those blocks are out.
module rdec_dispatch #(
    parameter LANES = 8
) (
    input                  clk,
    input                  rst_n,
    input                  scan_en,

    output reg             next_valid,
    output reg [2:0]       next_lane,
    output reg             next_bank,
    input                  take_next,
    input      [1:0]       bind_slot,
    input      [15:0]      bind_sequence,
    output reg [3:0]       slot_held,

    output     [LANES-1:0] has_credit,
    input                  send,
    input      [LANES-1:0] send_lanes,
    input      [1:0]       send_kind,
    input                  send_bank,
    input      [255:0]     send_data,
    input                  end_send,
    input      [LANES-1:0] end_lanes,
    input                  end_bank,
    input      [40:0]      end_word,
    input      [15:0]      send_sequence,

    output     [LANES-1:0] in_valid,
    output     [1:0]       in_kind,
    output                 in_bank,
    output     [255:0]     in_data,
    output     [LANES-1:0] in_end_valid,
    output                 in_end_bank,
    output     [40:0]      in_end_data,
    input      [LANES-1:0] out_credit,
    input      [LANES-1:0] out_done,
    input      [LANES-1:0] out_done_bank,

    output     [LANES-1:0] end_sent,
    output     [15:0]      end_sequence,
    input      [LANES-1:0] block_output,
    output reg [2*LANES-1:0] output_hold
);

    localparam [1:0] KIND_CONFIG = 2'd3;

    // Blocks bound to a lane and not yet out of the merge. The merge sizes its slot columns
    // and tags for the entries of two blocks a lane.
    localparam [2:0] PENDING_LIMIT = 3'd2;

    integer lane;
    integer bank;

    reg  [LANES-1:0]   credit_return_q;
    reg  [LANES-1:0]   done_q;
    reg  [LANES-1:0]   done_bank_q;
    reg  [LANES-1:0]   block_output_q;
    reg  [2*LANES-1:0] credit_count_q;
    reg  [2*LANES-1:0] busy_q;
    reg  [4*LANES-1:0] bank_slot_q;
    reg  [3*LANES-1:0] pending_q;
    reg  [2:0]         pointer_q;
    reg                take_q;
    reg  [2:0]         take_lane_q;
    reg                take_bank_q;
    reg  [1:0]         take_slot_q;
    reg  [LANES-1:0]   link_valid_q;
    reg  [1:0]         link_kind_q;
    reg                link_bank_q;
    reg  [255:0]       link_data_q;
    reg  [LANES-1:0]   link_end_valid_q;
    reg                link_end_bank_q;
    reg  [40:0]        link_end_data_q;
    reg  [15:0]        link_sequence_q;
    reg  [2*LANES-1:0] clear;
    reg  [2*LANES-1:0] bound;
    reg  [2*LANES-1:0] taken;
    reg  [2*LANES-1:0] busy_seen;
    reg  [2:0]         pointer_seen;
    reg  [LANES-1:0]   free_now;
    reg  [LANES-1:0]   free_bound;
    reg  [LANES-1:0]   prefer_now;
    reg  [LANES-1:0]   prefer_bound;
    reg  [3:0]         pick_now;
    reg  [3:0]         pick_bound;
    reg  [2:0]         pending_lane;
    wire [LANES-1:0]   holds_now;
    wire [LANES-1:0]   holds_next;
    wire [LANES-1:0]   spend;
    wire               data_clk;
    wire               end_clk;

    // Lowest lane above the pointer that is free, else the lowest free lane
    function [3:0] pick;
        input [LANES-1:0] free;
        input [2:0]       pointer;
        integer           index;
        begin
            pick = 4'd0;
            for (index = LANES - 1; index >= 0; index = index - 1) begin
                if (free[index]) begin
                    pick = {1'b1, index[2:0]};
                end
            end
            for (index = LANES - 1; index >= 0; index = index - 1) begin
                if (free[index] && index > pointer) begin
                    pick = {1'b1, index[2:0]};
                end
            end
        end
    endfunction

    // Lane port registers
    always @(posedge clk) begin
        if (!rst_n) begin
            credit_return_q <= {LANES{1'b0}};
            done_q <= {LANES{1'b0}};
            block_output_q <= {LANES{1'b0}};
        end
        else begin
            credit_return_q <= out_credit;
            done_q <= out_done;
            block_output_q <= block_output;
        end
    end

    always @(posedge clk) begin
        done_bank_q <= out_done_bank;
    end

    // Credits
    assign spend = send_lanes & {LANES{send}};

    genvar credit;
    generate
        for (credit = 0; credit < LANES; credit = credit + 1) begin : g_credit
            assign has_credit[credit] = (credit_count_q[2*credit +: 2] != 2'd0) | credit_return_q[credit];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_count_q <= {LANES{2'd2}};
        end
        else begin
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                credit_count_q[2*lane +: 2] <= credit_count_q[2*lane +: 2] - {1'b0, spend[lane]} + {1'b0, credit_return_q[lane]};
            end
        end
    end

    // Next binding, for a cycle with and without a take
    // The state seen here adds last cycle's take, which the registers hold only from the next edge
    always @(*) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            for (bank = 0; bank < 2; bank = bank + 1) begin
                clear[2*lane+bank] = done_q[lane] & (done_bank_q[lane] == bank[0]);
                bound[2*lane+bank] = next_valid & (next_lane == lane[2:0]) & (next_bank == bank[0]);
                taken[2*lane+bank] = take_q & (take_lane_q == lane[2:0]) & (take_bank_q == bank[0]);
            end
        end
        busy_seen = busy_q | taken;
        pointer_seen = take_q ? take_lane_q : pointer_q;

        for (lane = 0; lane < LANES; lane = lane + 1) begin
            pending_lane = pending_q[3*lane +: 3] + {2'b00, take_q & (take_lane_q == lane[2:0])};
            free_now[lane] = ~(busy_seen[2*lane] & busy_seen[2*lane+1]) & (pending_lane != PENDING_LIMIT);
            prefer_now[lane] = busy_seen[2*lane];
            if (next_lane == lane[2:0]) begin
                free_bound[lane] = ~(busy_seen[2*lane] | bound[2*lane]) | ~(busy_seen[2*lane+1] | bound[2*lane+1]);
                free_bound[lane] = free_bound[lane] & (pending_lane < PENDING_LIMIT - 3'd1);
                prefer_bound[lane] = busy_seen[2*lane] | bound[2*lane];
            end
            else begin
                free_bound[lane] = free_now[lane];
                prefer_bound[lane] = prefer_now[lane];
            end
            // The next take gets the number the ingress holds now, or the one after it if this
            // cycle takes too
            free_now[lane] = free_now[lane] & ~holds_now[lane];
            free_bound[lane] = free_bound[lane] & ~holds_next[lane];
        end

        pick_now = pick(free_now, pointer_seen);
        pick_bound = pick(free_bound, next_lane);
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            next_valid <= 1'b0;
            next_lane <= 3'd0;
            next_bank <= 1'b0;
        end
        else if (take_next) begin
            next_valid <= pick_bound[3];
            next_lane <= pick_bound[2:0];
            next_bank <= prefer_bound[pick_bound[2:0]];
        end
        else begin
            next_valid <= pick_now[3];
            next_lane <= pick_now[2:0];
            next_bank <= prefer_now[pick_now[2:0]];
        end
    end

    // Taken binding, busy banks and blocks in flight
    always @(posedge clk) begin
        if (!rst_n) begin
            take_q <= 1'b0;
            pointer_q <= LANES[2:0] - 3'd1;
            busy_q <= {2*LANES{1'b0}};
            pending_q <= {3*LANES{1'b0}};
        end
        else begin
            take_q <= take_next;
            pointer_q <= pointer_seen;
            busy_q <= busy_seen & ~clear;
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                pending_q[3*lane +: 3] <= pending_q[3*lane +: 3] + {2'b00, take_q & (take_lane_q == lane[2:0])} - {2'b00, block_output_q[lane]};
            end
        end
    end

    always @(posedge clk) begin
        take_lane_q <= next_lane;
        take_bank_q <= next_bank;
        take_slot_q <= bind_slot;
        for (bank = 0; bank < 2 * LANES; bank = bank + 1) begin
            if (taken[bank]) begin
                bank_slot_q[2*bank +: 2] <= take_slot_q;
            end
        end
    end

    // Sequence numbers in flight
    // Each lane has two entries, one for each block between its take and its last beat out of the
    // merge. The merge keeps its tags in block end order, which can differ from the take order when
    // two frames are open in one lane, so the entries are listed in that order too, and the hold
    // for each tag position goes to the merge. A lane that holds the number of the next take is
    // not bound: a block that ended there first would have to wait behind an older one with its
    // number, which could never leave.
    reg  [15:0]         take_sequence_q;
    reg  [2*LANES-1:0]  entry_valid_q;
    reg  [2*LANES-1:0]  bank_entry_q;
    reg  [2*LANES-1:0]  order_entry_q;
    reg  [LANES-1:0]    order_write_q;
    reg  [LANES-1:0]    order_read_q;
    wire [LANES-1:0]    head_entry;
    wire [LANES-1:0]    take_entry;
    wire [LANES-1:0]    take_lanes;
    wire [LANES-1:0]    take_matches;
    wire [2*LANES-1:0]  take_here;
    wire [2*LANES-1:0]  freeing;
    wire [2*LANES-1:0]  take_match;
    wire [2*LANES-1:0]  entry_now;
    wire [2*LANES-1:0]  entry_next;
    reg  [2*LANES-1:0]  entry_now_q;
    wire [15:0]         next_sequence = bind_sequence + 16'd1;
    wire [2*LANES-1:0]  entry_hold;
    wire [2*LANES-1:0]  take_wait;

    always @(posedge clk) begin
        take_sequence_q <= bind_sequence;
        entry_now_q <= entry_now;
    end

    genvar entry_lane;
    genvar entry_index;
    generate
        for (entry_lane = 0; entry_lane < LANES; entry_lane = entry_lane + 1) begin : g_entry_lane
            wire end_here = end_send & end_lanes[entry_lane];

            assign take_lanes[entry_lane] = take_q & (take_lane_q == entry_lane);
            assign head_entry[entry_lane] = order_entry_q[2*entry_lane + 1] & order_read_q[entry_lane] |
                order_entry_q[2*entry_lane] & ~order_read_q[entry_lane];
            assign take_entry[entry_lane] = entry_valid_q[2*entry_lane] & ~freeing[2*entry_lane];
            assign take_matches[entry_lane] = take_match[2*entry_lane] | take_match[2*entry_lane + 1];
            assign holds_now[entry_lane] = entry_now[2*entry_lane] | entry_now[2*entry_lane + 1];
            assign holds_next[entry_lane] = entry_next[2*entry_lane] | entry_next[2*entry_lane + 1];

            always @(posedge clk) begin
                if (!rst_n) begin
                    order_write_q[entry_lane] <= 1'b0;
                    order_read_q[entry_lane] <= 1'b0;
                end
                else begin
                    order_write_q[entry_lane] <= order_write_q[entry_lane] ^ end_here;
                    order_read_q[entry_lane] <= order_read_q[entry_lane] ^ block_output_q[entry_lane];
                end
            end

            // Entries in block end order, and each bank's entry
            always @(posedge clk) begin
                if (end_here && !order_write_q[entry_lane]) begin
                    order_entry_q[2*entry_lane] <= end_bank ? bank_entry_q[2*entry_lane + 1] : bank_entry_q[2*entry_lane];
                end
                if (end_here && order_write_q[entry_lane]) begin
                    order_entry_q[2*entry_lane + 1] <= end_bank ? bank_entry_q[2*entry_lane + 1] : bank_entry_q[2*entry_lane];
                end
                if (take_lanes[entry_lane] && !take_bank_q) begin
                    bank_entry_q[2*entry_lane] <= take_entry[entry_lane];
                end
                if (take_lanes[entry_lane] && take_bank_q) begin
                    bank_entry_q[2*entry_lane + 1] <= take_entry[entry_lane];
                end
            end

            // Hold of each tag position
            always @(posedge clk) begin
                if (!rst_n) begin
                    output_hold[2*entry_lane +: 2] <= 2'b00;
                end
                else begin
                    output_hold[2*entry_lane] <= order_entry_q[2*entry_lane] ? entry_hold[2*entry_lane + 1] : entry_hold[2*entry_lane];
                    output_hold[2*entry_lane + 1] <= order_entry_q[2*entry_lane + 1] ? entry_hold[2*entry_lane + 1] : entry_hold[2*entry_lane];
                end
            end

            for (entry_index = 0; entry_index < 2; entry_index = entry_index + 1) begin : g_entry
                localparam integer INDEX = 2 * entry_lane + entry_index;

                reg  [15:0]        sequence_q;
                reg  [2*LANES-1:0] wait_q;

                assign take_here[INDEX] = take_lanes[entry_lane] & (take_entry[entry_lane] == entry_index);
                assign freeing[INDEX] = block_output_q[entry_lane] & (head_entry[entry_lane] == entry_index);
                // The taken block's number is the one the ingress held a cycle ago
                assign take_match[INDEX] = entry_valid_q[INDEX] & entry_now_q[INDEX];
                assign entry_now[INDEX] = entry_valid_q[INDEX] & (sequence_q == bind_sequence);
                assign entry_next[INDEX] = entry_valid_q[INDEX] & (sequence_q == next_sequence);
                assign entry_hold[INDEX] = entry_valid_q[INDEX] & (|wait_q);

                always @(posedge clk) begin
                    if (!rst_n) begin
                        entry_valid_q[INDEX] <= 1'b0;
                    end
                    else begin
                        entry_valid_q[INDEX] <= (entry_valid_q[INDEX] & ~freeing[INDEX]) | take_here[INDEX];
                    end
                end

                // A new block waits for the entries that hold its number, and each wait ends when
                // that entry's block leaves the merge
                always @(posedge clk) begin
                    if (take_here[INDEX]) begin
                        sequence_q <= take_sequence_q;
                        wait_q <= take_wait;
                    end
                    else begin
                        wait_q <= wait_q & ~freeing;
                    end
                end
            end
        end
    endgenerate

    assign take_wait = take_match & ~freeing;

    // Slots that a loading frame must wait for
    always @(*) begin
        slot_held = 4'd0;
        for (bank = 0; bank < 2 * LANES; bank = bank + 1) begin
            if (busy_q[bank]) begin
                slot_held[bank_slot_q[2*bank +: 2]] = 1'b1;
            end
        end
        if (take_q) begin
            slot_held[take_slot_q] = 1'b1;
        end
    end

    // Broadcast link registers
    always @(posedge clk) begin
        if (!rst_n) begin
            link_valid_q <= {LANES{1'b0}};
            link_kind_q <= 2'd0;
            link_bank_q <= 1'b0;
            link_end_valid_q <= {LANES{1'b0}};
        end
        else begin
            link_valid_q <= spend;
            if (send) begin
                link_kind_q <= send_kind;
                link_bank_q <= send_bank;
            end
            link_end_valid_q <= end_lanes & {LANES{end_send}};
        end
    end

    rdec_clock_gate u_gate_link_data (
        .clk       (clk),
        .enable    (send),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    rdec_clock_gate u_gate_link_end (
        .clk       (clk),
        .enable    (end_send),
        .scan_en   (scan_en),
        .gated_clk (end_clk)
    );

    always @(posedge data_clk) begin
        link_data_q <= send_data;
    end

    always @(posedge end_clk) begin
        link_end_bank_q <= end_bank;
        link_end_data_q <= end_word;
        link_sequence_q <= send_sequence;
    end

    assign in_valid = link_valid_q;
    assign in_kind = link_kind_q;
    assign in_bank = link_bank_q;
    assign in_data = link_data_q;
    assign in_end_valid = link_end_valid_q;
    assign in_end_bank = link_end_bank_q;
    assign in_end_data = link_end_data_q;
    assign end_sent = link_end_valid_q;
    assign end_sequence = link_sequence_q;

    // Credit loop check. A credit spent on a beat that lands behind another one is timed from
    // the return of the credit ahead of it, because the lane drains its two landing slots in
    // turn. A credit still away seven cycles after that cannot be spent again within the
    // eight-cycle loop. Configuration data beats are not timed, since a beat of eight program
    // words takes eight cycles to land.
    reg [LANES-1:0]   away_first_q;
    reg [LANES-1:0]   away_second_q;
    reg [LANES-1:0]   timed_first_q;
    reg [LANES-1:0]   timed_second_q;
    reg [4*LANES-1:0] age_first_q;
    reg [LANES-1:0]   away_first;
    reg [LANES-1:0]   away_second;
    reg [LANES-1:0]   timed_first;
    reg [LANES-1:0]   timed_second;
    reg [4*LANES-1:0] age_first;

    always @(*) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            away_first[lane] = away_first_q[lane];
            away_second[lane] = away_second_q[lane];
            timed_first[lane] = timed_first_q[lane];
            timed_second[lane] = timed_second_q[lane];
            age_first[4*lane +: 4] = age_first_q[4*lane +: 4] + 4'd1;
            if (credit_return_q[lane]) begin
                away_first[lane] = away_second_q[lane];
                timed_first[lane] = timed_second_q[lane];
                age_first[4*lane +: 4] = 4'd0;
                away_second[lane] = 1'b0;
            end
            if (spend[lane] && !away_first[lane]) begin
                away_first[lane] = 1'b1;
                timed_first[lane] = send_kind != KIND_CONFIG;
                age_first[4*lane +: 4] = 4'd0;
            end
            else if (spend[lane]) begin
                away_second[lane] = 1'b1;
                timed_second[lane] = send_kind != KIND_CONFIG;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            away_first_q <= {LANES{1'b0}};
            away_second_q <= {LANES{1'b0}};
        end
        else begin
            away_first_q <= away_first;
            away_second_q <= away_second;
        end
        timed_first_q <= timed_first;
        timed_second_q <= timed_second;
        age_first_q <= age_first;
    end

    // Assertions hold once reset has acted: in a gate-level simulation the flops start at any
    // value, the reset synchronizer's included, until its first clock edge
    reg checks_armed;

    initial checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst_n && checks_armed) begin
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                assert (!(away_first_q[lane] && timed_first_q[lane] && age_first_q[4*lane +: 4] >= 4'd7 && !credit_return_q[lane]));
            end

            // Entries in flight: a take finds a free entry and no block of its number in its lane,
            // a block leaving the merge has its entry, and one block leaves at a time
            if (take_q) begin
                assert (!(entry_valid_q[2*take_lane_q] && entry_valid_q[2*take_lane_q+1] && !freeing[2*take_lane_q] && !freeing[2*take_lane_q+1]));
                assert ((take_matches & take_lanes) == {LANES{1'b0}});
            end
            assert ($onehot0(block_output_q));
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                if (block_output_q[lane]) begin
                    assert (entry_valid_q[2*lane + head_entry[lane]]);
                end
                assert ({2'b00, entry_valid_q[2*lane]} + {2'b00, entry_valid_q[2*lane+1]} == pending_q[3*lane +: 3]);
            end
        end
    end

endmodule
