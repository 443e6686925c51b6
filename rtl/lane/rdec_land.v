// The broadcast receiver lands data beats in the banks, and configuration data in the
// program store and default table, through two landing slots. A beat that needs writes
// takes a slot and leaves as one write a cycle, four 64-bit words or eight 32-bit program
// words. When no older slot is busy the first word goes straight from the input register,
// so an idle lane returns the credit five cycles after the beat. Configuration header beats
// take no slot and return their credit at once. A block end word arrives on its own field,
// takes no credit, and queues its bank for parsing once the bank's data has landed.
module rdec_land (
    input              clk,
    input              rst_n,
    input              scan_en,

    input              in_valid,
    input  [1:0]       in_kind,
    input              in_bank,
    input  [255:0]     in_data,
    input              in_end_valid,
    input              in_end_bank,
    input  [40:0]      in_end_data,
    output             out_credit,

    output             header_valid,
    output [1:0]       header_schema,
    output [6:0]       header_fields,
    output [6:0]       header_slots,
    output             header_load,
    output [63:0]      header_null_mask,
    output             config_valid,
    input  [1:0]       config_target,
    input  [7:0]       config_base,

    output             write_bank_valid,
    output             write_program_valid,
    output             write_default_valid,
    output             write_bank,
    output [7:0]       write_addr,
    output [63:0]      write_data,

    output             start_valid,
    output             start_bank,
    output [15:0]      start_count,
    output [4:0]       start_header,
    output [11:0]      start_end,
    output [1:0]       start_schema,
    output [7:0]       start_flags,
    input              start_take
);

    localparam [1:0] KIND_DATA = 2'd0;
    localparam [1:0] KIND_HEADER = 2'd2;
    localparam [1:0] KIND_CONFIG = 2'd3;

    localparam [1:0] TARGET_NONE = 2'd0;
    localparam [1:0] TARGET_PROGRAM = 2'd1;
    localparam [1:0] TARGET_DEFAULT = 2'd2;
    localparam [1:0] TARGET_BANK = 2'd3;

    // Input register
    wire         in_clk;
    reg          in_valid_q;
    reg  [1:0]   in_kind_q;
    reg          in_bank_q;
    reg  [255:0] in_data_q;
    reg          end_valid_q;
    reg          end_bank_q;
    reg  [40:0]  end_data_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid_q <= 1'b0;
            end_valid_q <= 1'b0;
        end
        else begin
            in_valid_q <= in_valid;
            end_valid_q <= in_end_valid;
        end
    end

    // The top changes the end field only when it sends an end word, so it is taken every cycle
    always @(posedge clk) begin
        end_bank_q <= in_end_bank;
        end_data_q <= in_end_data;
    end

    rdec_clock_gate u_gate_in (
        .clk       (clk),
        .enable    (in_valid),
        .scan_en   (scan_en),
        .gated_clk (in_clk)
    );

    always @(posedge in_clk) begin
        in_kind_q <= in_kind;
        in_bank_q <= in_bank;
        in_data_q <= in_data;
    end

    wire         data_beat;
    wire         config_write;
    wire         needs_slot;
    wire [1:0]   beat_target;
    wire         spare_credit;

    assign data_beat = in_valid_q && in_kind_q == KIND_DATA;
    assign header_valid = in_valid_q && in_kind_q == KIND_HEADER;
    assign config_valid = in_valid_q && in_kind_q == KIND_CONFIG;
    assign header_schema = in_data_q[1:0];
    assign header_fields = in_data_q[14:8];
    assign header_slots = in_data_q[22:16];
    assign header_load = in_data_q[24];
    assign header_null_mask = in_data_q[127:64];
    assign config_write = config_valid && config_target != TARGET_NONE;
    assign needs_slot = data_beat || config_write;
    assign beat_target = data_beat ? TARGET_BANK : config_target;
    assign spare_credit = header_valid || (config_valid && config_target == TARGET_NONE);

    // Block state per bank
    // An end word may come in the cycle of its block's last data beat, or beside a data beat
    // for the other bank. With both for one bank the end clears the count, since that data
    // beat is the block's last.
    reg  [5:0]   beats_q [0:1];
    reg  [15:0]  count_q [0:1];
    reg  [2:0]   header_q [0:1];
    reg  [11:0]  end_q [0:1];
    reg  [1:0]   schema_q [0:1];
    reg  [7:0]   flags_q [0:1];

    always @(posedge clk) begin
        if (!rst_n) begin
            beats_q[0] <= 6'd0;
            beats_q[1] <= 6'd0;
        end
        else begin
            if (data_beat) begin
                beats_q[in_bank_q] <= beats_q[in_bank_q] + 6'd1;
            end
            if (end_valid_q) begin
                beats_q[end_bank_q] <= 6'd0;
            end
        end
    end

    always @(posedge clk) begin
        if (end_valid_q) begin
            count_q[end_bank_q] <= end_data_q[15:0];
            header_q[end_bank_q] <= end_data_q[18:16];
            end_q[end_bank_q] <= end_data_q[30:19];
            schema_q[end_bank_q] <= end_data_q[32:31];
            flags_q[end_bank_q] <= end_data_q[40:33];
        end
    end

    // Landing slots
    // head_q names the older slot. A new beat takes the head slot when it is free and the
    // other one otherwise, and credits guarantee a free slot for every beat that needs one.
    reg          head_q;
    reg  [1:0]   busy_q;
    reg  [1:0]   target_q [0:1];
    reg  [1:0]   bank_q;
    reg  [7:0]   base_q [0:1];
    reg  [2:0]   word_q [0:1];
    reg  [255:0] slot0_q;
    reg  [255:0] slot1_q;

    wire         head_busy;
    wire         bypass;
    wire         allocate;
    wire         slot_last;
    wire [2:0]   head_word;
    wire [1:0]   head_target;
    wire [255:0] head_data;
    wire [63:0]  head_word64;
    wire [31:0]  head_word32;

    assign head_busy = busy_q[head_q];
    assign bypass = needs_slot && !head_busy;
    assign allocate = head_busy ? !head_q : head_q;
    assign head_word = word_q[head_q];
    assign head_target = target_q[head_q];
    assign head_data = head_q ? slot1_q : slot0_q;
    assign slot_last = head_target == TARGET_PROGRAM ? head_word == 3'd7 : head_word == 3'd3;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_q <= 1'b0;
            busy_q <= 2'b00;
        end
        else begin
            if (head_busy && slot_last) begin
                busy_q[head_q] <= 1'b0;
                head_q <= !head_q;
            end
            if (needs_slot) begin
                busy_q[allocate] <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (head_busy) begin
            word_q[head_q] <= head_word + 3'd1;
        end
        if (needs_slot) begin
            word_q[allocate] <= {2'b00, bypass};
            target_q[allocate] <= beat_target;
            bank_q[allocate] <= in_bank_q;
            base_q[allocate] <= data_beat ? {beats_q[in_bank_q], 2'b00} : config_base;
        end
    end

    wire         slot0_clk;
    wire         slot1_clk;

    rdec_clock_gate u_gate_slot0 (
        .clk       (clk),
        .enable    (needs_slot && !allocate),
        .scan_en   (scan_en),
        .gated_clk (slot0_clk)
    );

    rdec_clock_gate u_gate_slot1 (
        .clk       (clk),
        .enable    (needs_slot && allocate),
        .scan_en   (scan_en),
        .gated_clk (slot1_clk)
    );

    always @(posedge slot0_clk) begin
        slot0_q <= in_data_q;
    end

    always @(posedge slot1_clk) begin
        slot1_q <= in_data_q;
    end

    // Write port
    wire [1:0]   write_target;

    assign head_word64 = head_data[64*head_word[1:0] +: 64];
    assign head_word32 = head_data[32*head_word +: 32];
    assign write_target = head_busy ? head_target : (bypass ? beat_target : TARGET_NONE);
    assign write_bank_valid = write_target == TARGET_BANK;
    assign write_program_valid = write_target == TARGET_PROGRAM;
    assign write_default_valid = write_target == TARGET_DEFAULT;
    assign write_bank = head_busy ? bank_q[head_q] : in_bank_q;
    assign write_addr = head_busy ? base_q[head_q] | {5'd0, head_word}
                                  : (data_beat ? {beats_q[in_bank_q], 2'b00} : config_base);
    assign write_data = !head_busy ? in_data_q[63:0]
                                   : (head_target == TARGET_PROGRAM ? {32'd0, head_word32} : head_word64);

    // Credits
    // A slot freeing and a beat without a slot can fall in one cycle, so one credit may
    // wait a cycle in credit_pending_q.
    reg          credit_q;
    reg          credit_pending_q;
    wire [1:0]   credit_due;

    assign credit_due = {1'b0, head_busy && slot_last} + {1'b0, spare_credit} + {1'b0, credit_pending_q};

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_q <= 1'b0;
            credit_pending_q <= 1'b0;
        end
        else begin
            credit_q <= credit_due != 2'd0;
            credit_pending_q <= credit_due == 2'd2;
        end
    end

    assign out_credit = credit_q;

    // Parse queue
    // Banks are parsed in block end order. A bank waits until no slot holds its data. An end
    // word that comes with its block's last data beat sees that beat's slot busy from the next
    // cycle, which is the first in which the queue can start it.
    reg  [1:0]   queue_count_q;
    reg          queue_first_q;
    reg          queue_second_q;
    wire [1:0]   pending;

    assign pending[0] = (busy_q[0] && target_q[0] == TARGET_BANK && !bank_q[0])
                        || (busy_q[1] && target_q[1] == TARGET_BANK && !bank_q[1]);
    assign pending[1] = (busy_q[0] && target_q[0] == TARGET_BANK && bank_q[0])
                        || (busy_q[1] && target_q[1] == TARGET_BANK && bank_q[1]);

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_count_q <= 2'd0;
        end
        else begin
            queue_count_q <= queue_count_q + {1'b0, end_valid_q} - {1'b0, start_take};
        end
    end

    always @(posedge clk) begin
        if (start_take) begin
            queue_first_q <= queue_second_q;
        end
        if (end_valid_q && (queue_count_q == 2'd0 || (queue_count_q == 2'd1 && start_take))) begin
            queue_first_q <= end_bank_q;
        end
        else if (end_valid_q) begin
            queue_second_q <= end_bank_q;
        end
    end

    assign start_valid = queue_count_q != 2'd0 && !pending[queue_first_q];
    assign start_bank = queue_first_q;
    assign start_count = count_q[queue_first_q];
    assign start_header = {2'b00, header_q[queue_first_q]};
    assign start_end = end_q[queue_first_q];
    assign start_schema = schema_q[queue_first_q];
    assign start_flags = flags_q[queue_first_q];

endmodule
