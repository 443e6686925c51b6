// The field parser walks the writer fields of a block, one field a cycle. For every byte
// position of the fetch window we work out where a varint or a short string starting there
// would end, so the next-field loop only selects by the offset and steps to it. A check
// stage then decodes the field and finds its errors, and a commit stage ends the block at
// the first error and returns the end of a long string to the loop.
module rdec_parse (
    input              clk,
    input              rst_n,
    input              scan_en,
    input              advance,

    input              start_valid,
    input              start_bank,
    input  [15:0]      start_count,
    input  [4:0]       start_header,
    input  [11:0]      start_end,
    input  [1:0]       start_schema,
    input  [7:0]       start_flags,
    output             start_take,
    input  [27:0]      field_counts,

    input              program_busy,
    output             program_read,
    output [7:0]       program_addr,
    input  [14:0]      program_word,

    output             fetch_restart,
    output             fetch_active,
    output             fetch_bank,
    output [8:0]       fetch_head,
    input  [255:0]     window,
    input  [3:0]       window_end,

    output             item_valid,
    output             item_end,
    output [7:0]       item_flags,
    output             item_bank,
    output             item_write,
    output             item_row_last,
    output [5:0]       item_slot,
    output [1:0]       item_schema,
    output             item_null,
    output [2:0]       item_writer_type,
    output [2:0]       item_reader_type,
    output [63:0]      item_value
);

    localparam [2:0] TYPE_NULL = 3'd0;
    localparam [2:0] TYPE_BOOLEAN = 3'd1;
    localparam [2:0] TYPE_INT = 3'd2;
    localparam [2:0] TYPE_LONG = 3'd3;
    localparam [2:0] TYPE_FLOAT = 3'd4;
    localparam [2:0] TYPE_DOUBLE = 3'd5;

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] PARSE = 2'd1;
    localparam [1:0] WAIT = 2'd2;
    localparam [1:0] CLOSE = 2'd3;

    integer p;
    integer k;

    // Block state
    reg  [1:0]   state_q;
    reg          ending_q;
    reg          jumped_q;
    reg  [11:0]  pos_q;
    reg  [6:0]   group_up_q;
    reg  [11:0]  block_end_q;
    reg  [15:0]  records_q;
    reg  [1:0]   schema_q;
    reg          bank_q;
    reg          tag_q;
    reg  [7:0]   ingress_flags_q;

    // Program words
    reg  [15:0]  field_q;
    reg          field_valid_q;
    reg  [15:0]  queue_q [0:1];
    reg          queue_read_q;
    reg          queue_write_q;
    reg  [1:0]   queue_count_q;
    reg          inflight_q;
    reg          inflight_last_q;
    reg  [5:0]   field_index_q;

    // Commit stage feedback
    reg          abort_q;
    reg          jump_q;
    reg          feedback_tag_q;
    reg  [11:0]  jump_pos_q;

    wire         take;
    wire         fire;
    wire         close_emit;
    wire         final_field;
    wire [6:0]   field_count;
    wire         index_last;

    assign take = state_q == IDLE && start_valid;
    assign start_take = take;

    // Program reads
    // Words are read ahead into the current field register and a two-word queue behind
    // it, until three words are held or on their way. A configuration write owns the port
    // in its cycle, so the read waits and the queue covers the gap.
    wire         field_load;
    wire         queue_take;
    wire         queue_push;
    wire [15:0]  arrived;

    assign field_count = field_counts[7*schema_q +: 7];
    assign index_last = {1'b0, field_index_q} == field_count - 7'd1;
    assign program_read = (state_q == PARSE || state_q == WAIT) && !ending_q && !program_busy
                          && ({2'b00, field_valid_q} + {1'b0, queue_count_q} + {2'b00, inflight_q}) < 3'd3;
    assign program_addr = {schema_q, field_index_q};
    assign arrived = {inflight_last_q, program_word};

    always @(posedge clk) begin
        if (!rst_n || take) begin
            inflight_q <= 1'b0;
            field_index_q <= 6'd0;
        end
        else begin
            inflight_q <= program_read;
            if (program_read) begin
                field_index_q <= index_last ? 6'd0 : field_index_q + 6'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (program_read) begin
            inflight_last_q <= index_last;
        end
    end

    // A word that arrives while the queue is empty goes straight to the field register
    assign field_load = fire || !field_valid_q;
    assign queue_take = field_load && queue_count_q != 2'd0;
    assign queue_push = inflight_q && !(field_load && queue_count_q == 2'd0);

    always @(posedge clk) begin
        if (!rst_n || take) begin
            field_valid_q <= 1'b0;
        end
        else if (field_load) begin
            field_valid_q <= queue_count_q != 2'd0 || inflight_q;
        end
    end

    always @(posedge clk) begin
        if (field_load) begin
            field_q <= queue_count_q != 2'd0 ? queue_q[queue_read_q] : arrived;
        end
    end

    always @(posedge clk) begin
        if (queue_push) begin
            queue_q[queue_write_q] <= arrived;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || take) begin
            queue_read_q <= 1'b0;
            queue_write_q <= 1'b0;
            queue_count_q <= 2'd0;
        end
        else begin
            if (queue_push) begin
                queue_write_q <= !queue_write_q;
            end
            if (queue_take) begin
                queue_read_q <= !queue_read_q;
            end
            queue_count_q <= queue_count_q + {1'b0, queue_push} - {1'b0, queue_take};
        end
    end

    // Current field
    wire [2:0]   writer_type;
    wire         nullable;
    wire         null_index;
    wire         field_last;
    wire         is_varint;
    wire         is_string;
    reg  [3:0]   fixed_size;
    reg  [3:0]   value_need;

    assign writer_type = field_q[2:0];
    assign nullable = field_q[3];
    assign null_index = field_q[4];
    assign field_last = field_q[15];
    assign is_varint = writer_type == TYPE_INT || writer_type == TYPE_LONG;
    assign is_string = writer_type[2:1] == 2'b11;

    always @(*) begin
        case (writer_type)
            TYPE_BOOLEAN: fixed_size = 4'd1;
            TYPE_FLOAT:   fixed_size = 4'd4;
            TYPE_DOUBLE:  fixed_size = 4'd8;
            default:      fixed_size = 4'd0;
        endcase
    end

    // Most bytes a field of this type can take, string data aside
    always @(*) begin
        case (writer_type)
            TYPE_NULL:    value_need = 4'd0;
            TYPE_BOOLEAN: value_need = 4'd1;
            TYPE_INT:     value_need = 4'd5;
            TYPE_FLOAT:   value_need = 4'd4;
            TYPE_DOUBLE:  value_need = 4'd8;
            default:      value_need = 4'd10;
        endcase
    end

    // Window readiness
    // The window holds bank words head to window_end - 1. Their distance stays within -8 to
    // 7 while the loop runs (a step moves at most seven words, and a far jump blocks the
    // next cycle while fetch catches up), so four bits of it are enough.
    wire [3:0]   ready_words;
    wire [4:0]   span;
    wire [1:0]   need_words;
    wire         window_ready;

    assign ready_words = window_end - pos_q[6:3];
    assign span = {2'b00, pos_q[2:0]} + {1'b0, value_need} + {4'd0, nullable};
    assign need_words = span[4:3] + {1'b0, span[2:0] != 3'd0};
    assign window_ready = !ready_words[3] && ready_words[2:0] >= {1'b0, need_words};

    assign fire = state_q == PARSE && !jumped_q && field_valid_q && window_ready && advance;
    assign close_emit = state_q == CLOSE && advance;
    assign final_field = field_last && records_q == 16'd1;

    // Field ends from every position
    // varint_end and string_end are offsets into a 64-byte span (two window turns), so a
    // field that wraps past byte 31 carries into the upper offset bits.
    wire [31:0]  more;
    reg  [191:0] varint_end;
    reg  [191:0] string_end;
    reg  [31:0]  string_short;
    reg  [6:0]   string_sum;
    reg  [191:0] base_varint;
    reg  [191:0] base_string;
    reg  [31:0]  base_short;

    genvar j;
    generate
        for (j = 0; j < 32; j = j + 1) begin : g_more
            assign more[j] = window[8*j+7];
        end
    endgenerate

    always @(*) begin
        for (p = 0; p < 32; p = p + 1) begin
            varint_end[6*p +: 6] = 6'(p + 10);
            for (k = 9; k >= 0; k = k - 1) begin
                if (!more[(p + k) % 32]) begin
                    varint_end[6*p +: 6] = 6'(p + k + 1);
                end
            end
            string_sum = 7'(p + 1) + {1'b0, window[8*p+6 -: 6]};
            string_end[6*p +: 6] = string_sum[5:0];
            string_short[p] = !more[p] && !string_sum[6];
        end
    end

    // Union value base
    // A nullable field's value starts one byte on, so each position takes the end found
    // at the next one, and position 31 takes the one at position 0 of the next turn.
    always @(*) begin
        for (p = 0; p < 31; p = p + 1) begin
            base_varint[6*p +: 6] = nullable ? varint_end[6*(p+1) +: 6] : varint_end[6*p +: 6];
            base_string[6*p +: 6] = nullable ? string_end[6*(p+1) +: 6] : string_end[6*p +: 6];
            base_short[p] = nullable ? string_short[p+1] : string_short[p];
        end
        base_varint[186 +: 6] = nullable ? {1'b1, varint_end[4:0]} : varint_end[186 +: 6];
        base_string[186 +: 6] = nullable ? {1'b1, string_end[4:0]} : string_end[186 +: 6];
        base_short[31] = nullable ? string_short[0] && !string_end[5] : string_short[31];
    end

    // Next-field loop
    wire [4:0]   offset;
    wire [5:0]   varint_next;
    wire [5:0]   string_next;
    wire         string_near;
    wire         null_branch;
    wire [5:0]   fixed_next;
    wire [5:0]   null_next;
    reg  [5:0]   next;
    wire         far;
    wire [11:0]  pos_next;

    assign offset = pos_q[4:0];
    assign varint_next = base_varint[6*offset +: 6];
    assign string_next = base_string[6*offset +: 6];
    assign string_near = base_short[offset];
    assign null_branch = nullable && window[8*offset+1] == null_index;
    assign fixed_next = {1'b0, offset} + {2'b00, fixed_size} + {5'd0, nullable};
    assign null_next = {1'b0, offset} + 6'd1;

    always @(*) begin
        if (null_branch) begin
            next = null_next;
        end
        else if (is_varint) begin
            next = varint_next;
        end
        else if (is_string) begin
            next = string_next;
        end
        else begin
            next = fixed_next;
        end
    end

    assign far = is_string && !null_branch && !string_near;
    assign pos_next = {next[5] ? group_up_q : pos_q[11:5], next[4:0]};

    // Block control
    always @(posedge clk) begin
        if (!rst_n) begin
            state_q <= IDLE;
            ending_q <= 1'b0;
            jumped_q <= 1'b0;
            tag_q <= 1'b0;
        end
        else if (abort_q && feedback_tag_q == tag_q && state_q != IDLE) begin
            state_q <= IDLE;
            jumped_q <= 1'b0;
        end
        else begin
            jumped_q <= 1'b0;
            case (state_q)
                IDLE: begin
                    if (start_valid) begin
                        state_q <= (start_flags != 8'd0 || start_count == 16'd0) ? CLOSE : PARSE;
                        ending_q <= 1'b0;
                        tag_q <= !tag_q;
                    end
                end
                PARSE: begin
                    if (fire && far) begin
                        state_q <= WAIT;
                        ending_q <= final_field;
                    end
                    else if (fire && final_field) begin
                        state_q <= CLOSE;
                    end
                end
                WAIT: begin
                    if (jump_q && feedback_tag_q == tag_q) begin
                        state_q <= ending_q ? CLOSE : PARSE;
                        jumped_q <= 1'b1;
                    end
                end
                default: begin
                    if (advance) begin
                        state_q <= IDLE;
                    end
                end
            endcase
        end
    end

    // group_up_q holds pos_q[11:5] + 1, so a step into the next 32 bytes needs no
    // increment in the loop.
    always @(posedge clk) begin
        if (take) begin
            pos_q <= {7'd0, start_header};
            group_up_q <= 7'd1;
        end
        else if (state_q == WAIT && jump_q && feedback_tag_q == tag_q) begin
            pos_q <= jump_pos_q;
            group_up_q <= jump_pos_q[11:5] + 7'd1;
        end
        else if (fire && !far) begin
            pos_q <= pos_next;
            if (next[5]) begin
                group_up_q <= group_up_q + 7'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (take) begin
            records_q <= start_count;
        end
        else if (fire && field_last) begin
            records_q <= records_q - 16'd1;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            block_end_q <= start_end;
            schema_q <= start_schema;
            bank_q <= start_bank;
            ingress_flags_q <= start_flags;
        end
    end

    assign fetch_restart = take;
    assign fetch_active = state_q == PARSE || state_q == WAIT;
    assign fetch_bank = bank_q;
    assign fetch_head = pos_q[11:3];

    // Check stage
    wire         check_clk;
    wire [511:0] doubled;
    reg          check_valid_q;
    reg          check_end_q;
    reg          check_tag_q;
    reg          check_bank_q;
    reg  [1:0]   check_schema_q;
    reg  [7:0]   check_flags_q;
    reg  [15:0]  check_field_q;
    reg          check_far_q;
    reg  [11:0]  check_pos_q;
    reg  [11:0]  check_avail_q;
    reg  [87:0]  check_window_q;

    assign doubled = {window, window};

    always @(posedge clk) begin
        if (!rst_n) begin
            check_valid_q <= 1'b0;
        end
        else if (advance) begin
            check_valid_q <= fire || close_emit;
        end
    end

    rdec_clock_gate u_gate_check (
        .clk       (clk),
        .enable    (advance),
        .scan_en   (scan_en),
        .gated_clk (check_clk)
    );

    always @(posedge check_clk) begin
        check_end_q <= close_emit;
        check_tag_q <= tag_q;
        check_bank_q <= bank_q;
        check_schema_q <= schema_q;
        check_flags_q <= ingress_flags_q;
        check_field_q <= field_q;
        check_far_q <= far;
        check_pos_q <= pos_q;
        check_avail_q <= block_end_q - pos_q;
        check_window_q <= doubled[8*offset +: 88];
    end

    // Field decode
    wire [2:0]   check_type;
    wire         check_nullable;
    wire [7:0]   union_byte;
    wire         union_good;
    wire         union_null;
    wire         value_null;
    wire [79:0]  value_bytes;
    reg  [10:0]  prefix;
    reg  [9:0]   stop;
    reg  [63:0]  raw;
    reg  [10:0]  beyond;
    reg  [3:0]   varint_length;
    reg          int_past;
    reg          long_past;
    reg          fixed_past;
    wire         int_bad;
    wire         long_bad;
    wire         union_past;
    wire         union_bad;
    reg          value_past;
    reg          value_bad;
    wire         field_past;
    wire         field_bad;
    reg  [63:0]  check_value;
    wire [7:0]   end_flags;

    assign check_type = check_field_q[2:0];
    assign check_nullable = check_field_q[3];
    assign union_byte = check_window_q[7:0];
    assign union_good = union_byte == 8'h00 || union_byte == 8'h02;
    assign union_null = check_nullable && union_byte[1] == check_field_q[4];
    assign value_null = union_null || check_type == TYPE_NULL;
    assign value_bytes = check_nullable ? check_window_q[87:8] : check_window_q[79:0];

    // Varint bytes
    always @(*) begin
        prefix[0] = 1'b1;
        for (p = 1; p < 11; p = p + 1) begin
            prefix[p] = prefix[p-1] && value_bytes[8*(p-1)+7];
        end
        raw = 64'd0;
        varint_length = 4'd10;
        for (p = 9; p >= 0; p = p - 1) begin
            stop[p] = prefix[p] && !value_bytes[8*p+7];
            if (prefix[p]) begin
                raw = raw | ({57'd0, value_bytes[8*p +: 7]} << (7 * p));
            end
            if (stop[p]) begin
                varint_length = 4'(p + 1);
            end
        end
    end

    // Bytes past the block end
    // beyond[i] is set when byte i of the field lies at or past the block end. A varint
    // is read up to its stop byte or its last allowed byte, and the first byte it reads
    // past the end makes the error a past-end one rather than a bad varint.
    always @(*) begin
        for (p = 0; p < 11; p = p + 1) begin
            beyond[p] = check_avail_q[11:4] == 8'd0 && check_avail_q[3:0] <= 4'(p);
        end
        int_past = 1'b0;
        long_past = 1'b0;
        for (p = 0; p < 4; p = p + 1) begin
            if (stop[p] && beyond[p + {31'd0, check_nullable}]) begin
                int_past = 1'b1;
            end
        end
        if (prefix[4] && beyond[4 + {31'd0, check_nullable}]) begin
            int_past = 1'b1;
        end
        for (p = 0; p < 9; p = p + 1) begin
            if (stop[p] && beyond[p + {31'd0, check_nullable}]) begin
                long_past = 1'b1;
            end
        end
        if (prefix[9] && beyond[9 + {31'd0, check_nullable}]) begin
            long_past = 1'b1;
        end
        case (check_type)
            TYPE_BOOLEAN: fixed_past = beyond[{3'd0, check_nullable}];
            TYPE_FLOAT:   fixed_past = beyond[4'd3 + {3'd0, check_nullable}];
            TYPE_DOUBLE:  fixed_past = beyond[4'd7 + {3'd0, check_nullable}];
            default:      fixed_past = 1'b0;
        endcase
    end

    assign int_bad = prefix[4] && value_bytes[39:32] >= 8'h10;
    assign long_bad = prefix[9] && value_bytes[79:72] >= 8'h02;

    always @(*) begin
        case (check_type)
            TYPE_INT: begin
                value_past = int_past;
                value_bad = int_bad;
            end
            TYPE_LONG: begin
                value_past = long_past;
                value_bad = long_bad;
            end
            3'd6, 3'd7: begin
                value_past = long_past;
                value_bad = long_bad || raw[0];
            end
            default: begin
                value_past = fixed_past;
                value_bad = 1'b0;
            end
        endcase
    end

    assign union_past = check_nullable && beyond[0];
    assign union_bad = check_nullable && !union_good;
    assign field_past = union_past || (!union_bad && !value_null && value_past);
    assign field_bad = !union_past && (union_bad || (!value_null && !value_past && value_bad));

    always @(*) begin
        case (check_type)
            TYPE_BOOLEAN: check_value = {63'd0, value_bytes[0]};
            TYPE_FLOAT:   check_value = {32'd0, value_bytes[31:0]};
            TYPE_DOUBLE:  check_value = value_bytes[63:0];
            default:      check_value = raw;
        endcase
    end

    assign end_flags = check_flags_q != 8'd0 ? check_flags_q : {5'd0, check_avail_q != 12'd0, 2'b00};

    // Commit stage
    wire         commit_clk;
    reg          commit_valid_q;
    reg          commit_end_q;
    reg          commit_tag_q;
    reg          commit_bank_q;
    reg  [1:0]   commit_schema_q;
    reg  [7:0]   commit_flags_q;
    reg          commit_write_q;
    reg          commit_row_last_q;
    reg  [5:0]   commit_slot_q;
    reg  [2:0]   commit_writer_type_q;
    reg  [2:0]   commit_reader_type_q;
    reg          commit_null_q;
    reg          commit_string_q;
    reg          commit_far_q;
    reg  [63:0]  commit_value_q;
    reg  [3:0]   commit_head_q;
    reg  [11:0]  commit_length_q;
    reg          commit_long_q;
    reg  [11:0]  commit_pos_q;
    reg  [11:0]  commit_avail_q;
    reg          drop_q;
    reg          drop_tag_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            commit_valid_q <= 1'b0;
        end
        else if (advance) begin
            commit_valid_q <= check_valid_q;
        end
    end

    rdec_clock_gate u_gate_commit (
        .clk       (clk),
        .enable    (advance),
        .scan_en   (scan_en),
        .gated_clk (commit_clk)
    );

    always @(posedge commit_clk) begin
        commit_end_q <= check_end_q;
        commit_tag_q <= check_tag_q;
        commit_bank_q <= check_bank_q;
        commit_schema_q <= check_schema_q;
        commit_flags_q <= check_end_q ? end_flags : {6'd0, field_past, field_bad};
        commit_write_q <= !check_field_q[5];
        commit_row_last_q <= check_field_q[15];
        commit_slot_q <= check_field_q[11:6];
        commit_writer_type_q <= check_type;
        commit_reader_type_q <= check_field_q[14:12];
        commit_null_q <= value_null;
        commit_string_q <= check_type[2:1] == 2'b11 && !value_null;
        commit_far_q <= check_far_q;
        commit_value_q <= value_null ? 64'd0 : check_value;
        commit_head_q <= varint_length + {3'd0, check_nullable};
        commit_length_q <= raw[12:1];
        commit_long_q <= raw[63:13] != 51'd0;
        commit_pos_q <= check_pos_q;
        commit_avail_q <= check_avail_q;
    end

    // String data past the block end
    wire [12:0]  string_span;
    wire         string_past;
    wire         string_check;
    wire         error;
    wire         dropped;
    wire         live;
    wire [11:0]  data_offset;

    assign string_span = {1'b0, commit_length_q} + {9'd0, commit_head_q};
    assign string_check = commit_string_q && commit_flags_q[1:0] == 2'b00;
    assign string_past = string_check && (commit_long_q || string_span > {1'b0, commit_avail_q});
    assign error = !commit_end_q && (commit_flags_q[1:0] != 2'b00 || string_past);
    assign dropped = drop_q && commit_tag_q == drop_tag_q;
    assign live = commit_valid_q && !dropped;
    assign data_offset = commit_pos_q + {8'd0, commit_head_q};

    always @(posedge clk) begin
        if (!rst_n) begin
            drop_q <= 1'b0;
            drop_tag_q <= 1'b0;
        end
        else if (advance && commit_valid_q) begin
            if (live && error) begin
                drop_q <= 1'b1;
                drop_tag_q <= commit_tag_q;
            end
            else if (commit_tag_q != drop_tag_q) begin
                drop_q <= 1'b0;
            end
        end
    end

    // The loop sees an abort or a far jump a cycle later. Fields that it fires meanwhile
    // carry the old tag and are dropped here.
    always @(posedge clk) begin
        if (!rst_n) begin
            abort_q <= 1'b0;
            jump_q <= 1'b0;
        end
        else begin
            abort_q <= advance && live && error;
            jump_q <= advance && live && !error && commit_far_q;
        end
    end

    always @(posedge clk) begin
        feedback_tag_q <= commit_tag_q;
        jump_pos_q <= data_offset + commit_length_q;
    end

    // Items to resolve
    // A field with an error leaves as the block's end entry, carrying its flag.
    assign item_valid = live && (commit_end_q || error || commit_write_q || commit_row_last_q);
    assign item_end = commit_end_q || error;
    assign item_flags = commit_end_q ? commit_flags_q
                                     : {6'd0, commit_flags_q[1] || string_past, commit_flags_q[0]};
    assign item_bank = commit_bank_q;
    assign item_write = commit_write_q;
    assign item_row_last = commit_row_last_q;
    assign item_slot = commit_slot_q;
    assign item_schema = commit_schema_q;
    assign item_null = commit_null_q;
    assign item_writer_type = commit_writer_type_q;
    assign item_reader_type = commit_reader_type_q;
    assign item_value = commit_string_q ? {20'd0, commit_length_q, 20'd0, data_offset} : commit_value_q;

endmodule
