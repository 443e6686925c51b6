// Row assembly scatters field values into the reader slots of one row buffer while the
// other drains onto the row link, one entry a cycle under the link's credits. Each buffer
// holds one row at its slot addresses, with written and null bits in flops. The drain reads
// a written slot from its row buffer and any other slot from the default table, so absent
// slots need no fill pass. A block's end entry follows its last complete row, and a row in
// progress at the end is dropped.
module rdec_rows (
    input              clk,
    input              rst_n,
    input              scan_en,

    input              result_valid,
    input  [11:0]      result_tags,
    input  [63:0]      result_value,
    output             advance,

    input  [27:0]      slot_counts,
    input  [255:0]     null_masks,

    output             row0_ce,
    output             row0_we,
    output [7:0]       row0_addr,
    output [63:0]      row0_wdata,
    input  [63:0]      row0_rdata,
    output             row1_ce,
    output             row1_we,
    output [7:0]       row1_addr,
    output [63:0]      row1_wdata,
    input  [63:0]      row1_rdata,

    input              default_busy,
    output             default_read,
    output [7:0]       default_read_addr,
    input  [63:0]      default_rdata,

    input              in_credit,
    output             out_valid,
    output             out_end,
    output [63:0]      out_data,
    output             out_null,
    output             out_row_start,
    output             out_done,
    output             out_done_bank
);

    wire         item_end;
    wire         item_write;
    wire         item_row_last;
    wire [5:0]   item_slot;
    wire [1:0]   item_schema;
    wire         item_null;

    assign item_end = result_tags[11];
    assign item_write = result_tags[10];
    assign item_row_last = result_tags[9];
    assign item_slot = result_tags[8:3];
    assign item_schema = result_tags[2:1];
    assign item_null = result_tags[0];

    reg  [1:0]   full_q;
    reg          fill_q;
    reg          drain_q;
    reg  [63:0]  written_q [0:1];
    reg  [63:0]  null_q [0:1];
    reg  [1:0]   row_schema_q [0:1];
    reg  [1:0]   completed_q;
    reg  [1:0]   drained_q;
    reg          end_pending_q;
    reg  [1:0]   end_mark_q;
    reg  [8:0]   end_value_q;
    reg  [5:0]   slot_q;
    reg  [3:0]   credits_q;
    reg          credit_q;

    // Accept
    // Only one end entry waits at a time, and a second block end holds the pipeline.
    wire         take_field;
    wire         take_end;
    wire         write;

    assign advance = !result_valid || (item_end ? !end_pending_q : !full_q[fill_q]);
    assign take_field = result_valid && !item_end && !full_q[fill_q];
    assign take_end = result_valid && item_end && !end_pending_q;
    assign write = take_field && item_write;

    // Drain
    wire [1:0]   drain_schema;
    wire [6:0]   drain_slots;
    wire         drain_last;
    wire         end_due;
    wire         credit_ok;
    wire         issue_slot;
    wire         issue_end;
    wire         slot_written;
    wire         slot_null;
    wire         row_read;

    assign drain_schema = row_schema_q[drain_q];
    assign drain_slots = slot_counts[7*drain_schema +: 7];
    assign drain_last = {1'b0, slot_q} == drain_slots - 7'd1;
    assign end_due = end_pending_q && drained_q == end_mark_q;

    // A returned credit is spent in the cycle it is registered. Waiting for it to reach
    // credits_q adds a cycle to the row-link loop, which the fourteen credits do not cover.
    assign credit_ok = credits_q != 4'd0 || credit_q;
    assign issue_slot = !end_due && full_q[drain_q] && credit_ok && !default_busy;
    assign issue_end = end_due && credit_ok;
    assign slot_written = written_q[drain_q][slot_q];
    assign slot_null = slot_written ? null_q[drain_q][slot_q] : null_masks[{drain_schema, slot_q}];
    assign row_read = issue_slot && slot_written;
    assign default_read = issue_slot && !slot_written;
    assign default_read_addr = {drain_schema, slot_q};

    // Row buffer ports
    // The filling and the draining buffer always differ, so each port serves one side.
    assign row0_ce = (write && !fill_q) || (row_read && !drain_q);
    assign row0_we = write && !fill_q;
    assign row0_addr = {2'b00, write && !fill_q ? item_slot : slot_q};
    assign row0_wdata = result_value;
    assign row1_ce = (write && fill_q) || (row_read && drain_q);
    assign row1_we = write && fill_q;
    assign row1_addr = {2'b00, write && fill_q ? item_slot : slot_q};
    assign row1_wdata = result_value;

    // Row state
    always @(posedge clk) begin
        if (!rst_n) begin
            full_q <= 2'b00;
            fill_q <= 1'b0;
            drain_q <= 1'b0;
            completed_q <= 2'd0;
            drained_q <= 2'd0;
            slot_q <= 6'd0;
            written_q[0] <= 64'd0;
            written_q[1] <= 64'd0;
        end
        else begin
            if (write) begin
                written_q[fill_q][item_slot] <= 1'b1;
            end
            if (take_field && item_row_last) begin
                full_q[fill_q] <= 1'b1;
                fill_q <= !fill_q;
                completed_q <= completed_q + 2'd1;
            end
            if (take_end && !full_q[fill_q]) begin
                written_q[fill_q] <= 64'd0;
            end
            if (issue_slot) begin
                slot_q <= drain_last ? 6'd0 : slot_q + 6'd1;
            end
            if (issue_slot && drain_last) begin
                full_q[drain_q] <= 1'b0;
                written_q[drain_q] <= 64'd0;
                drain_q <= !drain_q;
                drained_q <= drained_q + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (write) begin
            null_q[fill_q][item_slot] <= item_null;
        end
        if (take_field && item_row_last) begin
            row_schema_q[fill_q] <= item_schema;
        end
    end

    // Block end
    always @(posedge clk) begin
        if (!rst_n) begin
            end_pending_q <= 1'b0;
        end
        else if (take_end) begin
            end_pending_q <= 1'b1;
        end
        else if (issue_end) begin
            end_pending_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (take_end) begin
            end_mark_q <= completed_q;
            end_value_q <= result_value[8:0];
        end
    end

    // Credits
    always @(posedge clk) begin
        if (!rst_n) begin
            credit_q <= 1'b0;
            credits_q <= 4'd14;
        end
        else begin
            credit_q <= in_credit;
            credits_q <= credits_q - {3'd0, issue_slot || issue_end} + {3'd0, credit_q};
        end
    end

    // Read stage
    reg          read_valid_q;
    reg          read_end_q;
    reg          read_from_row_q;
    reg          read_buffer_q;
    reg          read_null_q;
    reg          read_row_start_q;
    reg  [8:0]   read_end_value_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid_q <= 1'b0;
            read_end_q <= 1'b0;
        end
        else begin
            read_valid_q <= issue_slot || issue_end;
            read_end_q <= issue_end;
        end
    end

    always @(posedge clk) begin
        read_from_row_q <= slot_written;
        read_buffer_q <= drain_q;
        read_null_q <= slot_null;
        read_row_start_q <= slot_q == 6'd0;
        read_end_value_q <= end_value_q;
    end

    // Output registers
    // A null slot leaves as zero whatever its default word holds.
    wire         data_clk;
    reg          out_valid_q;
    reg          out_end_q;
    reg          out_null_q;
    reg          out_row_start_q;
    reg          out_done_q;
    reg          out_done_bank_q;
    reg  [63:0]  out_data_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
            out_end_q <= 1'b0;
            out_null_q <= 1'b0;
            out_row_start_q <= 1'b0;
            out_done_q <= 1'b0;
            out_done_bank_q <= 1'b0;
        end
        else begin
            out_valid_q <= read_valid_q;
            out_end_q <= read_end_q;
            out_null_q <= read_valid_q && !read_end_q && read_null_q;
            out_row_start_q <= read_valid_q && !read_end_q && read_row_start_q;
            out_done_q <= read_end_q;
            out_done_bank_q <= read_end_q && read_end_value_q[8];
        end
    end

    rdec_clock_gate u_gate_data (
        .clk       (clk),
        .enable    (read_valid_q),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always @(posedge data_clk) begin
        if (read_end_q) begin
            out_data_q <= {56'd0, read_end_value_q[7:0]};
        end
        else if (read_null_q) begin
            out_data_q <= 64'd0;
        end
        else if (read_from_row_q) begin
            out_data_q <= read_buffer_q ? row1_rdata : row0_rdata;
        end
        else begin
            out_data_q <= default_rdata;
        end
    end

    assign out_valid = out_valid_q;
    assign out_end = out_end_q;
    assign out_data = out_data_q;
    assign out_null = out_null_q;
    assign out_row_start = out_row_start_q;
    assign out_done = out_done_q;
    assign out_done_bank = out_done_bank_q;

endmodule
