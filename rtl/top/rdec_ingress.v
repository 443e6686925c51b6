// Input stream front end. Beats are registered at the west pins with a skid entry behind a
// registered ready. The frame stage works on the input register: it keeps the state of the
// eight frames by tid (binding, sequence number, beat count) and applies the configuration frame
// rules. The issue stage finishes the header decode, sends the beat to the broadcast link and
// aligns the sync marker bytes that the header places in it; the compare stage checks them and
// forms the block end word, which goes out on the link's own end field.
module rdec_ingress #(
    parameter LANES = 8
) (
    input                  clk,
    input                  rst_n,
    input                  scan_en,
    input                  port_enable,
    input                  bist_run,

    input                  s_valid,
    output                 s_ready,
    input      [255:0]     s_data,
    input      [31:0]      s_keep,
    input                  s_last,
    input      [2:0]       s_id,
    input                  s_user,

    input                  next_valid,
    input      [2:0]       next_lane,
    input                  next_bank,
    output                 take_next,
    output     [1:0]       bind_slot,
    output     [15:0]      bind_sequence,
    input      [3:0]       slot_held,

    input      [LANES-1:0] has_credit,
    output                 send,
    output     [LANES-1:0] send_lanes,
    output     [1:0]       send_kind,
    output                 send_bank,
    output     [255:0]     send_data,

    output                 end_send,
    output     [LANES-1:0] end_lanes,
    output                 end_bank,
    output     [40:0]      end_word,
    output     [15:0]      send_sequence
);

    localparam [1:0] KIND_DATA = 2'd0;
    localparam [1:0] KIND_HEADER = 2'd2;
    localparam [1:0] KIND_CONFIG = 2'd3;

    localparam [7:0] FLAG_VARINT = 8'h01;
    localparam [7:0] FLAG_LENGTH = 8'h04;
    localparam [7:0] FLAG_MARKER = 8'h08;
    localparam [7:0] FLAG_OVERSIZE = 8'h10;
    localparam [7:0] FLAG_SLOT = 8'h20;
    localparam [7:0] FLAG_DROPPED = 8'h40;

    // Bank capacity in beats and the last beat of a loading frame
    localparam [6:0] BANK_BEATS = 7'd64;
    localparam [6:0] LOAD_LAST = 7'd24;

    localparam BEAT = 293;
    localparam FRAME = 32;
    localparam HEADER = 33;

    integer index;

    // Input register and skid

    reg             ready_q;
    reg             in_valid_q;
    reg             skid_valid_q;
    reg [BEAT-1:0]  in_beat_q;
    reg [BEAT-1:0]  skid_beat_q;
    wire            accept;
    wire            in_free;
    wire            in_load;
    wire            skid_load;
    wire            skid_valid_next;
    wire            frame_advance;
    wire            input_clk;
    wire            skid_clk;

    assign accept = s_valid & ready_q & port_enable;
    assign in_free = ~in_valid_q | frame_advance;
    assign in_load = in_free & (skid_valid_q | accept);
    assign skid_load = ~in_free & accept;
    assign skid_valid_next = skid_valid_q ? ~in_free : skid_load;
    assign s_ready = ready_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            in_valid_q <= 1'b0;
            skid_valid_q <= 1'b0;
        end
        else begin
            ready_q <= ~skid_valid_next;
            if (in_free) begin
                in_valid_q <= skid_valid_q | accept;
            end
            skid_valid_q <= skid_valid_next;
        end
    end

    rdec_clock_gate u_gate_input (
        .clk       (clk),
        .enable    (in_load),
        .scan_en   (scan_en),
        .gated_clk (input_clk)
    );

    rdec_clock_gate u_gate_skid (
        .clk       (clk),
        .enable    (skid_load),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always @(posedge input_clk) begin
        in_beat_q <= skid_valid_q ? skid_beat_q : {s_user, s_id, s_last, s_keep, s_data};
    end

    always @(posedge skid_clk) begin
        skid_beat_q <= {s_user, s_id, s_last, s_keep, s_data};
    end

    // Byte count and header varints of the registered beat

    wire [255:0] in_data = in_beat_q[255:0];
    wire [31:0]  in_keep = in_beat_q[287:256];
    wire         in_last = in_beat_q[288];
    wire [2:0]   in_id = in_beat_q[291:289];
    wire         in_user = in_beat_q[292];
    reg  [5:0]   keep_count;
    wire [5:0]   in_count;
    wire [7:0]   byte0 = in_data[7:0];
    wire [7:0]   byte1 = in_data[15:8];
    wire [7:0]   byte2 = in_data[23:16];
    wire [7:0]   byte3 = in_data[31:24];
    wire [7:0]   byte4 = in_data[39:32];
    wire [7:0]   byte5 = in_data[47:40];
    wire [2:0]   first_more;
    wire [1:0]   first_length;
    wire [20:0]  first_value;
    wire [23:0]  second_bytes;
    wire [2:0]   second_more;
    wire [1:0]   second_length;
    wire [20:0]  second_value;
    wire         varint_bad;
    wire [15:0]  count_value;
    wire         count_over;
    wire [11:0]  size_value;
    wire         size_over;

    // The ones of tkeep run from byte 0, so the highest one gives the count
    always @(*) begin
        keep_count = 6'd0;
        for (index = 0; index < 32; index = index + 1) begin
            if (in_keep[index]) begin
                keep_count = index[5:0] + 6'd1;
            end
        end
    end

    assign in_count = in_last ? keep_count : 6'd32;

    assign first_more = {byte2[7], byte1[7], byte0[7]};
    assign first_length = first_more[0] ? (first_more[1] ? 2'd3 : 2'd2) : 2'd1;
    assign first_value = {byte2[6:0] & {7{first_more[0] & first_more[1]}}, byte1[6:0] & {7{first_more[0]}}, byte0[6:0]};

    assign second_bytes = first_more[0] ? (first_more[1] ? {byte5, byte4, byte3} : {byte4, byte3, byte2}) : {byte3, byte2, byte1};
    assign second_more = {second_bytes[23], second_bytes[15], second_bytes[7]};
    assign second_length = second_more[0] ? (second_more[1] ? 2'd3 : 2'd2) : 2'd1;
    assign second_value = {second_bytes[22:16] & {7{second_more[0] & second_more[1]}}, second_bytes[14:8] & {7{second_more[0]}}, second_bytes[6:0]};

    assign varint_bad = (&first_more) | (&second_more);

    // A zigzag value with bit 0 set is negative, which is oversize for a count or a size
    assign count_value = first_value[16:1];
    assign count_over = first_value[0] | (|first_value[20:17]);
    assign size_value = second_value[12:1];
    assign size_over = second_value[0] | (|second_value[20:13]);

    // Frame stage

    // First-beat header fields, and where the marker starts in the first beat
    wire [2:0]   first_header_length;
    wire [4:0]   first_offset;

    assign first_header_length = {1'b0, first_length} + {1'b0, second_length};
    assign first_offset = {2'b00, first_header_length} + size_value[4:0];

    // Per-frame state, {config, dropped, invalid, lane, bank, sequence, slot, beats}
    reg  [7:0]         open_q;
    wire [8*FRAME-1:0] frame_state;
    wire [FRAME-1:0]   state;
    wire [FRAME-1:0]   state_next;
    wire [7:0]         state_write;

    // Configuration and slot state
    reg  [3:0]   slot_valid_q;
    reg  [1:0]   active_q;
    reg  [127:0] marker_q;
    reg  [15:0]  sequence_q;
    reg          config_load_q;
    reg  [1:0]   config_slot_q;
    reg          config_fields_ok_q;
    reg          config_activate_q;
    reg          config_set_marker_q;
    reg  [127:0] pending_marker_q;

    wire        state_config = state[31];
    wire        state_dropped = state[30];
    wire        state_invalid = state[29];
    wire [2:0]  state_lane = state[28:26];
    wire        state_bank = state[25];
    wire [15:0] state_sequence = state[24:9];
    wire [1:0]  state_slot = state[8:7];
    wire [6:0]  state_beats = state[6:0];

    wire        first;
    wire [6:0]  beat_index;
    wire [6:0]  beat_before;
    wire [6:0]  beats_next;
    wire        any_open;
    wire        new_config;
    wire        new_dropped;
    wire        new_block;
    wire        new_invalid;
    wire        block_frame;
    wire        config_frame;
    wire        dropped;
    wire        invalid;
    wire        needs_binding;
    wire [2:0]  lane;
    wire        bank;
    wire [15:0] frame_sequence;
    wire [1:0]  slot;
    wire [1:0]  header_slot;
    wire [6:0]  header_fields;
    wire [6:0]  header_slots;
    wire        header_load;
    wire        header_activate;
    wire        header_set_marker;
    wire        fields_ok;
    wire        loading_header;
    wire        config_load;
    wire        config_end;
    wire        well_formed;
    wire        set_slot_valid;
    wire        activate;
    wire        marker_write;
    wire        hold;
    wire        block_forward;
    wire        config_forward;
    wire        issue_free;
    reg         issue_valid_q;
    reg         compare_valid_q;
    wire        marker_clk;
    wire        pending_clk;

    assign state = frame_state[FRAME*in_id +: FRAME];
    assign first = ~open_q[in_id];
    assign beat_index = first ? 7'd0 : state_beats;
    assign beat_before = first ? 7'h7f : state_beats - 7'd1;
    assign beats_next = (beat_index == 7'h7f) ? 7'h7f : beat_index + 7'd1;

    // Frame kind on the first beat. A configuration frame that opens beside another frame is dropped.
    assign any_open = |open_q;
    assign new_config = first & in_user & ~any_open;
    assign new_dropped = first & in_user & any_open;
    assign new_block = first & ~in_user;
    assign new_invalid = new_block & ~slot_valid_q[active_q];
    assign block_frame = first ? ~new_config : ~state_config;
    assign config_frame = first ? new_config : state_config;
    assign dropped = first ? new_dropped : state_dropped;
    assign invalid = first ? new_invalid : state_invalid;
    assign needs_binding = new_block | new_dropped;
    assign lane = first ? next_lane : state_lane;
    assign bank = first ? next_bank : state_bank;
    assign frame_sequence = first ? sequence_q : state_sequence;
    assign slot = first ? active_q : state_slot;

    // Configuration header fields
    assign header_slot = in_data[1:0];
    assign header_fields = in_data[14:8];
    assign header_slots = in_data[22:16];
    assign header_load = in_data[24];
    assign header_activate = in_data[25];
    assign header_set_marker = in_data[26];
    assign fields_ok = (header_fields != 7'd0) & (header_fields <= 7'd64) & (header_slots != 7'd0) & (header_slots <= 7'd64);
    assign loading_header = new_config & header_load & ~in_last;

    // A configuration frame is well formed as one beat, or as a loading frame of exactly 25 beats
    assign config_load = first ? header_load : config_load_q;
    assign config_end = config_frame & in_last;
    assign well_formed = first | (config_load_q & config_fields_ok_q & (beat_index == LOAD_LAST));
    assign set_slot_valid = config_end & ~first & config_load_q & config_fields_ok_q & (beat_index == LOAD_LAST);
    assign activate = config_end & well_formed & (first ? header_activate : config_activate_q);
    assign marker_write = config_end & well_formed & (first ? header_set_marker : config_set_marker_q);

    // A new marker waits until the beats ahead of it have been compared with the old one
    assign hold = (needs_binding & ~next_valid) | (loading_header & slot_held[header_slot]) | (marker_write & (issue_valid_q | compare_valid_q));
    assign frame_advance = in_valid_q & ~hold & issue_free;
    assign take_next = frame_advance & needs_binding;
    assign bind_sequence = sequence_q;
    assign bind_slot = active_q;

    // Beats that go to the lanes
    assign block_forward = block_frame & ~dropped & ~invalid & (beat_index < BANK_BEATS) & ~(in_last & (in_count <= 6'd16));
    assign config_forward = config_frame & config_load & (first ? ~in_last : (beat_index <= LOAD_LAST));

    always @(posedge clk) begin
        if (!rst_n) begin
            open_q <= 8'd0;
            slot_valid_q <= 4'd0;
            active_q <= 2'd0;
            sequence_q <= 16'd0;
        end
        else begin
            if (frame_advance) begin
                open_q[in_id] <= ~in_last;
            end
            if (frame_advance && needs_binding) begin
                sequence_q <= sequence_q + 16'd1;
            end
            if (bist_run) begin
                slot_valid_q <= 4'd0;
            end
            else if (frame_advance && loading_header) begin
                slot_valid_q[header_slot] <= 1'b0;
            end
            else if (frame_advance && set_slot_valid) begin
                slot_valid_q[config_slot_q] <= 1'b1;
            end
            if (frame_advance && activate) begin
                active_q <= first ? header_slot : config_slot_q;
            end
        end
    end

    assign state_next = first ? {new_config, new_dropped, new_invalid, next_lane, next_bank, sequence_q, active_q, beats_next} : {state[31:7], beats_next};

    genvar frame_index;
    generate
        for (frame_index = 0; frame_index < 8; frame_index = frame_index + 1) begin : g_frame
            wire            state_clk;
            reg [FRAME-1:0] state_q;

            assign state_write[frame_index] = frame_advance & (in_id == frame_index);

            rdec_clock_gate u_gate_state (
                .clk       (clk),
                .enable    (state_write[frame_index]),
                .scan_en   (scan_en),
                .gated_clk (state_clk)
            );

            always @(posedge state_clk) begin
                state_q <= state_next;
            end

            assign frame_state[FRAME*frame_index +: FRAME] = state_q;
        end
    endgenerate

    rdec_clock_gate u_gate_pending (
        .clk       (clk),
        .enable    (frame_advance & new_config),
        .scan_en   (scan_en),
        .gated_clk (pending_clk)
    );

    always @(posedge pending_clk) begin
        config_load_q <= header_load;
        config_slot_q <= header_slot;
        config_fields_ok_q <= fields_ok;
        config_activate_q <= header_activate;
        config_set_marker_q <= header_set_marker;
        pending_marker_q <= in_data[255:128];
    end

    // Reset clears the marker, so its gate opens in reset
    rdec_clock_gate u_gate_marker (
        .clk       (clk),
        .enable    ((frame_advance & marker_write) | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (marker_clk)
    );

    always @(posedge marker_clk) begin
        if (!rst_n) begin
            marker_q <= 128'd0;
        end
        else begin
            marker_q <= first ? in_data[255:128] : pending_marker_q;
        end
    end

    // Issue stage

    reg  [255:0]     issue_data_q;
    reg  [2:0]       issue_id_q;
    reg              issue_first_q;
    reg              issue_last_q;
    reg  [5:0]       issue_count_q;
    reg  [6:0]       issue_index_q;
    reg  [6:0]       issue_before_q;
    reg              issue_block_q;
    reg              issue_bus_q;
    reg              issue_all_q;
    reg  [1:0]       issue_kind_q;
    reg  [LANES-1:0] issue_lanes_q;
    reg  [2:0]       issue_lane_q;
    reg              issue_bank_q;
    reg  [15:0]      issue_sequence_q;
    reg  [1:0]       issue_slot_q;
    reg              issue_dropped_q;
    reg              issue_invalid_q;
    reg  [15:0]      issue_count_value_q;
    reg              issue_count_over_q;
    reg  [11:0]      issue_size_value_q;
    reg              issue_size_over_q;
    reg  [2:0]       issue_length_q;
    reg              issue_varint_bad_q;
    reg  [4:0]       issue_offset_q;
    wire             issue_clk;
    wire [12:0]      header_size;
    wire             oversize;
    wire             header_bad;
    wire [HEADER-1:0] first_header;
    wire [LANES-1:0] lane_select;

    // Header totals of a first beat
    assign header_size = {10'd0, issue_length_q} + {1'b0, issue_size_value_q};
    assign oversize = issue_count_over_q | issue_size_over_q | (header_size > 13'd2048);
    assign header_bad = issue_varint_bad_q | (issue_last_q & (issue_count_q < {3'd0, issue_length_q}));
    assign first_header = {issue_count_value_q, issue_length_q, header_size[11:0], header_bad, oversize};

    genvar select_index;
    generate
        for (select_index = 0; select_index < LANES; select_index = select_index + 1) begin : g_lane_select
            assign lane_select[select_index] = config_frame | (lane == select_index);
        end
    endgenerate

    rdec_clock_gate u_gate_issue (
        .clk       (clk),
        .enable    (frame_advance),
        .scan_en   (scan_en),
        .gated_clk (issue_clk)
    );

    always @(posedge issue_clk) begin
        issue_data_q <= in_data;
        issue_id_q <= in_id;
        issue_first_q <= first;
        issue_last_q <= in_last;
        issue_count_q <= in_count;
        issue_index_q <= beat_index;
        issue_before_q <= beat_before;
        issue_block_q <= block_frame;
        issue_bus_q <= block_forward | config_forward;
        issue_all_q <= config_frame;
        issue_kind_q <= config_frame ? (first ? KIND_HEADER : KIND_CONFIG) : KIND_DATA;
        issue_lanes_q <= lane_select;
        issue_lane_q <= lane;
        issue_bank_q <= bank;
        issue_sequence_q <= frame_sequence;
        issue_slot_q <= slot;
        issue_dropped_q <= dropped;
        issue_invalid_q <= invalid;
        issue_count_value_q <= count_value;
        issue_count_over_q <= count_over;
        issue_size_value_q <= size_value;
        issue_size_over_q <= size_over;
        issue_length_q <= first_header_length;
        issue_varint_bad_q <= varint_bad;
    end

    // Header state, {count, length, header and records size, bad varint, oversize}
    wire [8*HEADER-1:0] header_state;
    wire [HEADER-1:0]   header;
    wire                offset_bypass;
    wire [4:0]          frame_offset;
    wire [15:0]         header_count;
    wire [2:0]          header_length_value;
    wire [11:0]         header_total;
    wire                header_varint_bad;
    wire                header_oversize;
    wire [4:0]          marker_offset;
    wire [6:0]          marker_beat;
    wire                marker_split;
    wire [5:0]          last_count;
    wire                marker_here;
    wire                marker_next;
    wire                length_ok;
    reg  [7:0]          early_flags;
    wire                issue_credit;
    wire                issue_advance;
    reg  [247:0]        align16;
    reg  [183:0]        align8;
    reg  [151:0]        align4;
    reg  [135:0]        align2;
    reg  [127:0]        aligned;

    assign header = issue_first_q ? first_header : header_state[HEADER*issue_id_q +: HEADER];
    assign header_count = header[32:17];
    assign header_length_value = header[16:14];
    assign header_total = header[13:2];
    assign header_varint_bad = header[1];
    assign header_oversize = header[0];

    genvar header_index;
    generate
        for (header_index = 0; header_index < 8; header_index = header_index + 1) begin : g_header
            wire             header_clk;
            reg [HEADER-1:0] header_q;

            rdec_clock_gate u_gate_header (
                .clk       (clk),
                .enable    (issue_advance & issue_first_q & issue_block_q & (issue_id_q == header_index)),
                .scan_en   (scan_en),
                .gated_clk (header_clk)
            );

            always @(posedge header_clk) begin
                header_q <= first_header;
            end

            assign header_state[HEADER*header_index +: HEADER] = header_q;
        end
    endgenerate

    // Marker offset of a beat, found in the frame stage so that the aligner starts from a
    // register. A first beat writes its header as it leaves the issue stage, so a beat right
    // behind it takes the offset from there.
    assign offset_bypass = issue_valid_q & issue_first_q & issue_block_q & (issue_id_q == in_id);
    assign frame_offset = offset_bypass ? header_size[4:0] : header_state[HEADER*in_id + 2 +: 5];

    always @(posedge issue_clk) begin
        issue_offset_q <= first ? first_offset : frame_offset;
    end

    // The marker starts at byte H + S. It lies in beat marker_beat from marker_offset on, and
    // when it crosses the beat boundary it ends in the next beat, which is then the last one.
    assign marker_offset = issue_offset_q;
    assign marker_beat = header_total[11:5];
    assign marker_split = marker_offset[4] & (|marker_offset[3:0]);
    assign last_count = marker_split ? {2'b00, marker_offset[3:0]} : (marker_offset[4] ? 6'd32 : {2'b01, marker_offset[3:0]});
    assign marker_here = issue_index_q == marker_beat;
    assign marker_next = marker_split & (issue_before_q == marker_beat);
    // An empty tlast beat closes a frame whose marker ended the beat before, exactly on its boundary
    assign length_ok = (issue_count_q == 6'd0) ? ((last_count == 6'd32) & (issue_before_q == marker_beat))
                                               : ((marker_split ? marker_next : marker_here) & (issue_count_q == last_count));

    // Error flags known by the last beat, in the order of priority
    always @(*) begin
        if (issue_dropped_q) begin
            early_flags = FLAG_DROPPED;
        end
        else if (issue_invalid_q) begin
            early_flags = FLAG_SLOT;
        end
        else if (header_varint_bad) begin
            early_flags = FLAG_VARINT;
        end
        else if (header_oversize) begin
            early_flags = FLAG_OVERSIZE;
        end
        else if (!length_ok) begin
            early_flags = FLAG_LENGTH;
        end
        else begin
            early_flags = 8'h00;
        end
    end

    // Bytes from marker_offset on, rotated down to byte 0
    always @(*) begin
        for (index = 0; index < 31; index = index + 1) begin
            align16[8*index +: 8] = marker_offset[4] ? issue_data_q[8*((index + 16) % 32) +: 8] : issue_data_q[8*index +: 8];
        end
        for (index = 0; index < 23; index = index + 1) begin
            align8[8*index +: 8] = marker_offset[3] ? align16[8*(index + 8) +: 8] : align16[8*index +: 8];
        end
        for (index = 0; index < 19; index = index + 1) begin
            align4[8*index +: 8] = marker_offset[2] ? align8[8*(index + 4) +: 8] : align8[8*index +: 8];
        end
        for (index = 0; index < 17; index = index + 1) begin
            align2[8*index +: 8] = marker_offset[1] ? align4[8*(index + 2) +: 8] : align4[8*index +: 8];
        end
        for (index = 0; index < 16; index = index + 1) begin
            aligned[8*index +: 8] = marker_offset[0] ? align2[8*(index + 1) +: 8] : align2[8*index +: 8];
        end
    end

    // Data link
    // A beat waits in the issue stage until every lane that it goes to has a credit
    assign issue_credit = issue_all_q ? (&has_credit) : (|(issue_lanes_q & has_credit));
    assign issue_advance = issue_valid_q & (~issue_bus_q | issue_credit);
    assign issue_free = ~issue_valid_q | issue_advance;

    always @(posedge clk) begin
        if (!rst_n) begin
            issue_valid_q <= 1'b0;
        end
        else if (issue_free) begin
            issue_valid_q <= frame_advance;
        end
    end

    // Marker compare and block end

    reg  [2:0]       compare_id_q;
    reg              compare_first_q;
    reg              compare_last_q;
    reg  [127:0]     compare_bytes_q;
    reg  [4:0]       compare_offset_q;
    reg              compare_here_q;
    reg              compare_next_q;
    reg  [2:0]       compare_lane_q;
    reg              compare_bank_q;
    reg  [15:0]      compare_sequence_q;
    reg  [1:0]       compare_slot_q;
    reg  [15:0]      compare_count_q;
    reg  [2:0]       compare_length_q;
    reg  [11:0]      compare_total_q;
    reg  [7:0]       compare_flags_q;
    wire             compare_clk;
    reg  [15:0]      checked;
    reg  [15:0]      matched;
    wire             beat_wrong;
    reg  [7:0]       marker_wrong_q;
    wire             wrong_total;
    wire [7:0]       end_flags;

    reg              end_valid_q;
    reg  [LANES-1:0] end_lanes_q;
    reg              end_bank_q;
    reg  [15:0]      end_sequence_q;
    reg  [40:0]      end_word_q;
    wire             end_clk;
    wire             end_load;
    wire [LANES-1:0] compare_lanes;

    rdec_clock_gate u_gate_compare (
        .clk       (clk),
        .enable    (issue_advance & issue_block_q),
        .scan_en   (scan_en),
        .gated_clk (compare_clk)
    );

    always @(posedge compare_clk) begin
        compare_id_q <= issue_id_q;
        compare_first_q <= issue_first_q;
        compare_last_q <= issue_last_q;
        compare_bytes_q <= aligned;
        compare_offset_q <= marker_offset;
        compare_here_q <= marker_here;
        compare_next_q <= marker_next;
        compare_lane_q <= issue_lane_q;
        compare_bank_q <= issue_bank_q;
        compare_sequence_q <= issue_sequence_q;
        compare_slot_q <= issue_slot_q;
        compare_count_q <= header_count;
        compare_length_q <= header_length_value;
        compare_total_q <= header_total;
        compare_flags_q <= early_flags;
    end

    // Marker bytes of this beat against the configured marker. Aligned byte j is marker byte j.
    // It is in this beat if it falls before the beat end, otherwise in the next beat.
    always @(*) begin
        for (index = 0; index < 16; index = index + 1) begin
            matched[index] = compare_bytes_q[8*index +: 8] == marker_q[8*index +: 8];
            if ({27'd0, compare_offset_q} + index < 32) begin
                checked[index] = compare_here_q;
            end
            else begin
                checked[index] = compare_next_q;
            end
        end
    end

    assign beat_wrong = |(checked & ~matched);
    assign wrong_total = (~compare_first_q & marker_wrong_q[compare_id_q]) | beat_wrong;
    assign end_flags = (compare_flags_q != 8'h00) ? compare_flags_q : (wrong_total ? FLAG_MARKER : 8'h00);
    assign end_load = compare_valid_q & compare_last_q;

    genvar end_index;
    generate
        for (end_index = 0; end_index < LANES; end_index = end_index + 1) begin : g_end_lane
            assign compare_lanes[end_index] = compare_lane_q == end_index;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            compare_valid_q <= 1'b0;
            end_valid_q <= 1'b0;
        end
        else begin
            compare_valid_q <= issue_advance & issue_block_q;
            end_valid_q <= end_load;
        end
    end

    always @(posedge clk) begin
        if (compare_valid_q) begin
            marker_wrong_q[compare_id_q] <= wrong_total;
        end
    end

    rdec_clock_gate u_gate_end (
        .clk       (clk),
        .enable    (end_load),
        .scan_en   (scan_en),
        .gated_clk (end_clk)
    );

    // The end word leaves a cycle after the block's last beat has left the issue stage, so
    // it reaches the lane behind every data beat of its block
    always @(posedge end_clk) begin
        end_lanes_q <= compare_lanes;
        end_bank_q <= compare_bank_q;
        end_sequence_q <= compare_sequence_q;
        end_word_q <= {end_flags, compare_slot_q, compare_total_q, compare_length_q, compare_count_q};
    end

    // Broadcast link requests
    assign send = issue_advance & issue_bus_q;
    assign send_lanes = issue_lanes_q;
    assign send_kind = issue_kind_q;
    assign send_bank = issue_bank_q;
    assign send_data = issue_data_q;
    assign end_send = end_valid_q;
    assign end_lanes = end_lanes_q;
    assign end_bank = end_bank_q;
    assign end_word = end_word_q;
    assign send_sequence = end_sequence_q;

endmodule
