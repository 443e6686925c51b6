// Lane configuration holds the field count, slot count and default null mask of each schema
// slot, addresses the words of configuration data beats, and drives the ports of the
// program store and the default table, where configuration writes take the port first.
module rdec_program (
    input              clk,
    input              rst_n,
    input              scan_en,

    input              header_valid,
    input  [1:0]       header_schema,
    input  [6:0]       header_fields,
    input  [6:0]       header_slots,
    input              header_load,
    input  [63:0]      header_null_mask,
    input              config_valid,
    output [1:0]       config_target,
    output [7:0]       config_base,

    output [27:0]      field_counts,
    output [27:0]      slot_counts,
    output [255:0]     null_masks,

    input              write_program_valid,
    input              write_default_valid,
    input  [7:0]       write_addr,
    input  [63:0]      write_data,
    input              program_read,
    input  [7:0]       program_read_addr,
    input              default_read,
    input  [7:0]       default_read_addr,

    output             program_ce,
    output             program_we,
    output [7:0]       program_addr,
    output [31:0]      program_wdata,
    output             default_ce,
    output             default_we,
    output [7:0]       default_addr,
    output [63:0]      default_wdata
);

    localparam [1:0] TARGET_NONE = 2'd0;
    localparam [1:0] TARGET_PROGRAM = 2'd1;
    localparam [1:0] TARGET_DEFAULT = 2'd2;

    // Frame state
    // beats_q counts the data beats of a loading frame. Beats 0 to 7 carry program words
    // and beats 8 to 23 default words, and any further beat is ignored.
    reg  [1:0]   slot_q;
    reg          load_q;
    reg  [4:0]   beats_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            load_q <= 1'b0;
        end
        else if (header_valid) begin
            load_q <= header_load;
        end
    end

    always @(posedge clk) begin
        if (header_valid) begin
            slot_q <= header_schema;
            beats_q <= 5'd0;
        end
        else if (config_valid && config_target != TARGET_NONE) begin
            beats_q <= beats_q + 5'd1;
        end
    end

    assign config_target = !load_q ? TARGET_NONE :
                           beats_q < 5'd8 ? TARGET_PROGRAM :
                           beats_q < 5'd24 ? TARGET_DEFAULT : TARGET_NONE;
    assign config_base = beats_q < 5'd8 ? {slot_q, beats_q[2:0], 3'b000}
                                        : {slot_q, !beats_q[3], beats_q[2:0], 2'b00};

    // Schema slots
    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_schema
            wire       schema_clk;
            reg  [6:0] fields_q;
            reg  [6:0] slots_q;
            reg  [63:0] null_mask_q;

            rdec_clock_gate u_gate_schema (
                .clk       (clk),
                .enable    (header_valid && header_load && header_schema == s),
                .scan_en   (scan_en),
                .gated_clk (schema_clk)
            );

            always @(posedge schema_clk) begin
                fields_q <= header_fields;
                slots_q <= header_slots;
                null_mask_q <= header_null_mask;
            end

            assign field_counts[7*s +: 7] = fields_q;
            assign slot_counts[7*s +: 7] = slots_q;
            assign null_masks[64*s +: 64] = null_mask_q;
        end
    endgenerate

    // Macro ports
    assign program_ce = write_program_valid || program_read;
    assign program_we = write_program_valid;
    assign program_addr = write_program_valid ? write_addr : program_read_addr;
    assign program_wdata = write_data[31:0];
    assign default_ce = write_default_valid || default_read;
    assign default_we = write_default_valid;
    assign default_addr = write_default_valid ? write_addr : default_read_addr;
    assign default_wdata = write_data;

endmodule
