// The decode lane lands blocks from the broadcast link in two banks, parses one bank while
// the other lands, resolves each field to a 64-bit slot value and sends rows on the row
// link. Every port is registered inside its unit. While bist_mode is set the functional
// logic is held in reset and the memory BIST controller owns the six macro ports.
module rdec_lane (
    input          clk,
    input          rst_n,
    input          test_mode,
    input          bist_mode,
    input          scan_en,
    // Scan chains are stitched in the layout, so scan_in drives nothing in the RTL
    /* verilator lint_off UNUSEDSIGNAL */
    input  [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [3:0]   scan_out,

    input          in_valid,
    input  [1:0]   in_kind,
    input          in_bank,
    input  [255:0] in_data,
    input          in_end_valid,
    input          in_end_bank,
    input  [40:0]  in_end_data,
    output         out_credit,

    output         out_valid,
    output         out_end,
    output [63:0]  out_data,
    output         out_null,
    output         out_row_start,
    input          in_credit,
    output         out_done,
    output         out_done_bank,

    input          bist_start,
    output         bist_done,
    output         bist_fail,
    output [2:0]   bist_macro,
    output [7:0]   bist_addr
);

    // Test controls and resets
    wire         test_mode_q;
    wire         bist_mode_q;
    reg          rst_n_q;
    reg          bist_start_q;
    wire         functional_rst_n;

    rdec_static_reg u_static_test_mode (
        .clk (clk),
        .d   (test_mode),
        .q   (test_mode_q)
    );

    rdec_static_reg u_static_bist_mode (
        .clk (clk),
        .d   (bist_mode),
        .q   (bist_mode_q)
    );

    always @(posedge clk) begin
        rst_n_q <= rst_n;
        bist_start_q <= bist_start;
    end

    assign functional_rst_n = rst_n_q && !bist_mode_q;
    assign scan_out = 4'b0000;

    // Unit connections
    wire         header_valid;
    wire [1:0]   header_schema;
    wire [6:0]   header_fields;
    wire [6:0]   header_slots;
    wire         header_load;
    wire [63:0]  header_null_mask;
    wire         config_valid;
    wire [1:0]   config_target;
    wire [7:0]   config_base;
    wire         write_bank_valid;
    wire         write_program_valid;
    wire         write_default_valid;
    wire         write_bank;
    wire [7:0]   write_addr;
    wire [63:0]  write_data;
    wire         start_valid;
    wire         start_bank;
    wire [15:0]  start_count;
    wire [4:0]   start_header;
    wire [11:0]  start_end;
    wire [1:0]   start_schema;
    wire [7:0]   start_flags;
    wire         start_take;
    wire [27:0]  field_counts;
    wire [27:0]  slot_counts;
    wire [255:0] null_masks;
    wire         program_read;
    wire [7:0]   program_read_addr;
    wire         default_read;
    wire [7:0]   default_read_addr;
    wire         fetch_restart;
    wire         fetch_active;
    wire         fetch_bank;
    wire [8:0]   fetch_head;
    wire [255:0] window;
    wire [3:0]   window_end;
    wire         advance;
    wire         item_valid;
    wire         item_end;
    wire [7:0]   item_flags;
    wire         item_bank;
    wire         item_write;
    wire         item_row_last;
    wire [5:0]   item_slot;
    wire [1:0]   item_schema;
    wire         item_null;
    wire [2:0]   item_writer_type;
    wire [2:0]   item_reader_type;
    wire [63:0]  item_value;
    wire         result_valid;
    wire [11:0]  result_tags;
    wire [63:0]  result_value;

    // Macro ports
    wire         bank0_ce;
    wire         bank0_we;
    wire [7:0]   bank0_addr;
    wire [63:0]  bank0_wdata;
    wire [63:0]  bank0_rdata;
    wire         bank1_ce;
    wire         bank1_we;
    wire [7:0]   bank1_addr;
    wire [63:0]  bank1_wdata;
    wire [63:0]  bank1_rdata;
    wire         program_ce;
    wire         program_we;
    wire [7:0]   program_addr;
    wire [31:0]  program_wdata;
    wire [31:0]  program_rdata;
    wire         default_ce;
    wire         default_we;
    wire [7:0]   default_addr;
    wire [63:0]  default_wdata;
    wire [63:0]  default_rdata;
    wire         row0_ce;
    wire         row0_we;
    wire [7:0]   row0_addr;
    wire [63:0]  row0_wdata;
    wire [63:0]  row0_rdata;
    wire         row1_ce;
    wire         row1_we;
    wire [7:0]   row1_addr;
    wire [63:0]  row1_wdata;
    wire [63:0]  row1_rdata;
    wire         mem_sel;
    wire         mem_ce;
    wire         mem_we;
    wire [7:0]   mem_addr;
    wire         mem_wbit;

    // Landing
    rdec_land u_land (
        .clk                 (clk),
        .rst_n               (functional_rst_n),
        .scan_en             (scan_en),
        .in_valid            (in_valid),
        .in_kind             (in_kind),
        .in_bank             (in_bank),
        .in_data             (in_data),
        .in_end_valid        (in_end_valid),
        .in_end_bank         (in_end_bank),
        .in_end_data         (in_end_data),
        .out_credit          (out_credit),
        .header_valid        (header_valid),
        .header_schema       (header_schema),
        .header_fields       (header_fields),
        .header_slots        (header_slots),
        .header_load         (header_load),
        .header_null_mask    (header_null_mask),
        .config_valid        (config_valid),
        .config_target       (config_target),
        .config_base         (config_base),
        .write_bank_valid    (write_bank_valid),
        .write_program_valid (write_program_valid),
        .write_default_valid (write_default_valid),
        .write_bank          (write_bank),
        .write_addr          (write_addr),
        .write_data          (write_data),
        .start_valid         (start_valid),
        .start_bank          (start_bank),
        .start_count         (start_count),
        .start_header        (start_header),
        .start_end           (start_end),
        .start_schema        (start_schema),
        .start_flags         (start_flags),
        .start_take          (start_take)
    );

    // Configuration
    rdec_program u_config (
        .clk                 (clk),
        .rst_n               (functional_rst_n),
        .scan_en             (scan_en),
        .header_valid        (header_valid),
        .header_schema       (header_schema),
        .header_fields       (header_fields),
        .header_slots        (header_slots),
        .header_load         (header_load),
        .header_null_mask    (header_null_mask),
        .config_valid        (config_valid),
        .config_target       (config_target),
        .config_base         (config_base),
        .field_counts        (field_counts),
        .slot_counts         (slot_counts),
        .null_masks          (null_masks),
        .write_program_valid (write_program_valid),
        .write_default_valid (write_default_valid),
        .write_addr          (write_addr),
        .write_data          (write_data),
        .program_read        (program_read),
        .program_read_addr   (program_read_addr),
        .default_read        (default_read),
        .default_read_addr   (default_read_addr),
        .program_ce          (program_ce),
        .program_we          (program_we),
        .program_addr        (program_addr),
        .program_wdata       (program_wdata),
        .default_ce          (default_ce),
        .default_we          (default_we),
        .default_addr        (default_addr),
        .default_wdata       (default_wdata)
    );

    // Bank reads
    rdec_fetch u_fetch (
        .clk          (clk),
        .rst_n        (functional_rst_n),
        .scan_en      (scan_en),
        .restart      (fetch_restart),
        .restart_word (start_header[4:3]),
        .active       (fetch_active),
        .bank         (fetch_bank),
        .head         (fetch_head),
        .window       (window),
        .window_end   (window_end),
        .write_valid  (write_bank_valid),
        .write_bank   (write_bank),
        .write_addr   (write_addr),
        .write_data   (write_data),
        .bank0_ce     (bank0_ce),
        .bank0_we     (bank0_we),
        .bank0_addr   (bank0_addr),
        .bank0_wdata  (bank0_wdata),
        .bank0_rdata  (bank0_rdata),
        .bank1_ce     (bank1_ce),
        .bank1_we     (bank1_we),
        .bank1_addr   (bank1_addr),
        .bank1_wdata  (bank1_wdata),
        .bank1_rdata  (bank1_rdata)
    );

    // Parsing
    rdec_parse u_parse (
        .clk              (clk),
        .rst_n            (functional_rst_n),
        .scan_en          (scan_en),
        .advance          (advance),
        .start_valid      (start_valid),
        .start_bank       (start_bank),
        .start_count      (start_count),
        .start_header     (start_header),
        .start_end        (start_end),
        .start_schema     (start_schema),
        .start_flags      (start_flags),
        .start_take       (start_take),
        .field_counts     (field_counts),
        .program_busy     (write_program_valid),
        .program_read     (program_read),
        .program_addr     (program_read_addr),
        .program_word     (program_rdata[14:0]),
        .fetch_restart    (fetch_restart),
        .fetch_active     (fetch_active),
        .fetch_bank       (fetch_bank),
        .fetch_head       (fetch_head),
        .window           (window),
        .window_end       (window_end),
        .item_valid       (item_valid),
        .item_end         (item_end),
        .item_flags       (item_flags),
        .item_bank        (item_bank),
        .item_write       (item_write),
        .item_row_last    (item_row_last),
        .item_slot        (item_slot),
        .item_schema      (item_schema),
        .item_null        (item_null),
        .item_writer_type (item_writer_type),
        .item_reader_type (item_reader_type),
        .item_value       (item_value)
    );

    // Promotions
    rdec_resolve u_resolve (
        .clk              (clk),
        .rst_n            (functional_rst_n),
        .scan_en          (scan_en),
        .advance          (advance),
        .item_valid       (item_valid),
        .item_end         (item_end),
        .item_flags       (item_flags),
        .item_bank        (item_bank),
        .item_write       (item_write),
        .item_row_last    (item_row_last),
        .item_slot        (item_slot),
        .item_schema      (item_schema),
        .item_null        (item_null),
        .item_writer_type (item_writer_type),
        .item_reader_type (item_reader_type),
        .item_value       (item_value),
        .result_valid     (result_valid),
        .result_tags      (result_tags),
        .result_value     (result_value)
    );

    // Rows and row link
    rdec_rows u_rows (
        .clk               (clk),
        .rst_n             (functional_rst_n),
        .scan_en           (scan_en),
        .result_valid      (result_valid),
        .result_tags       (result_tags),
        .result_value      (result_value),
        .advance           (advance),
        .slot_counts       (slot_counts),
        .null_masks        (null_masks),
        .row0_ce           (row0_ce),
        .row0_we           (row0_we),
        .row0_addr         (row0_addr),
        .row0_wdata        (row0_wdata),
        .row0_rdata        (row0_rdata),
        .row1_ce           (row1_ce),
        .row1_we           (row1_we),
        .row1_addr         (row1_addr),
        .row1_wdata        (row1_wdata),
        .row1_rdata        (row1_rdata),
        .default_busy      (write_default_valid),
        .default_read      (default_read),
        .default_read_addr (default_read_addr),
        .default_rdata     (default_rdata),
        .in_credit         (in_credit),
        .out_valid         (out_valid),
        .out_end           (out_end),
        .out_data          (out_data),
        .out_null          (out_null),
        .out_row_start     (out_row_start),
        .out_done          (out_done),
        .out_done_bank     (out_done_bank)
    );

    // Memory BIST
    rdec_mbist u_mbist (
        .clk           (clk),
        .rst_n         (rst_n_q),
        .bist_mode     (bist_mode_q),
        .bist_start    (bist_start_q),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail),
        .bist_macro    (bist_macro),
        .bist_addr     (bist_addr),
        .mem_sel       (mem_sel),
        .mem_ce        (mem_ce),
        .mem_we        (mem_we),
        .mem_addr      (mem_addr),
        .mem_wbit      (mem_wbit),
        .rdata_bank0   (bank0_rdata),
        .rdata_bank1   (bank1_rdata),
        .rdata_program (program_rdata),
        .rdata_default (default_rdata),
        .rdata_row0    (row0_rdata),
        .rdata_row1    (row1_rdata)
    );

    // Macros
    ram_256x64 u_bank0 (
        .clk        (clk),
        .test_mode  (test_mode_q),
        .ce         (bank0_ce),
        .we         (bank0_we),
        .addr       (bank0_addr),
        .wdata      (bank0_wdata),
        .rdata      (bank0_rdata),
        .bist_sel   (mem_sel),
        .bist_ce    (mem_ce),
        .bist_we    (mem_we),
        .bist_addr  (mem_addr),
        .bist_wdata ({64{mem_wbit}})
    );

    ram_256x64 u_bank1 (
        .clk        (clk),
        .test_mode  (test_mode_q),
        .ce         (bank1_ce),
        .we         (bank1_we),
        .addr       (bank1_addr),
        .wdata      (bank1_wdata),
        .rdata      (bank1_rdata),
        .bist_sel   (mem_sel),
        .bist_ce    (mem_ce),
        .bist_we    (mem_we),
        .bist_addr  (mem_addr),
        .bist_wdata ({64{mem_wbit}})
    );

    ram_256x32 u_program (
        .clk        (clk),
        .test_mode  (test_mode_q),
        .ce         (program_ce),
        .we         (program_we),
        .addr       (program_addr),
        .wdata      (program_wdata),
        .rdata      (program_rdata),
        .bist_sel   (mem_sel),
        .bist_ce    (mem_ce),
        .bist_we    (mem_we),
        .bist_addr  (mem_addr),
        .bist_wdata ({32{mem_wbit}})
    );

    ram_256x64 u_default (
        .clk        (clk),
        .test_mode  (test_mode_q),
        .ce         (default_ce),
        .we         (default_we),
        .addr       (default_addr),
        .wdata      (default_wdata),
        .rdata      (default_rdata),
        .bist_sel   (mem_sel),
        .bist_ce    (mem_ce),
        .bist_we    (mem_we),
        .bist_addr  (mem_addr),
        .bist_wdata ({64{mem_wbit}})
    );

    ram_256x64 u_row0 (
        .clk        (clk),
        .test_mode  (test_mode_q),
        .ce         (row0_ce),
        .we         (row0_we),
        .addr       (row0_addr),
        .wdata      (row0_wdata),
        .rdata      (row0_rdata),
        .bist_sel   (mem_sel),
        .bist_ce    (mem_ce),
        .bist_we    (mem_we),
        .bist_addr  (mem_addr),
        .bist_wdata ({64{mem_wbit}})
    );

    ram_256x64 u_row1 (
        .clk        (clk),
        .test_mode  (test_mode_q),
        .ce         (row1_ce),
        .we         (row1_we),
        .addr       (row1_addr),
        .wdata      (row1_wdata),
        .rdata      (row1_rdata),
        .bist_sel   (mem_sel),
        .bist_ce    (mem_ce),
        .bist_we    (mem_we),
        .bist_addr  (mem_addr),
        .bist_wdata ({64{mem_wbit}})
    );

endmodule
