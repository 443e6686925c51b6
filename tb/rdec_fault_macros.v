// Kit macro models with the stuck-at-0 cells of +faults=N, for the BIST fault runs. Each
// instance finds its lane and macro number from its own path, so the bench sets no parameter.

module fakeram_256x64 (
    output reg [63:0] rd_out,
    input      [7:0]  addr_in,
    input             we_in,
    input      [63:0] wd_in,
    input             clk,
    input             ce_in
);

`include "tb/rdec_tb_faults.svh"

    reg [63:0] memory [0:255];
    reg [63:0] stuck [0:255];

    function automatic int macro_of_path(input string path);
        if (find_text(path, "u_bank0") >= 0)
            return MACRO_BANK0;
        if (find_text(path, "u_bank1") >= 0)
            return MACRO_BANK1;
        if (find_text(path, "u_default") >= 0)
            return MACRO_DEFAULT;
        if (find_text(path, "u_row0") >= 0)
            return MACRO_ROW0;
        if (find_text(path, "u_row1") >= 0)
            return MACRO_ROW1;
        return -1;
    endfunction

    initial begin
        int plan;
        int lane;
        int macro;
        int fault_macro;
        int address;
        int bit_index;

        for (int word = 0; word < 256; word++)
            stuck[word] = '0;
        if (!$value$plusargs("faults=%d", plan))
            plan = 0;
        lane = lane_of_path($sformatf("%m"));
        macro = macro_of_path($sformatf("%m"));
        if (lane >= 0) begin
            for (int index = 0; index < fault_count(plan, lane); index++) begin
                fault_at(plan, lane, index, fault_macro, address, bit_index);
                if (fault_macro == macro)
                    stuck[address][bit_index] = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in & ~stuck[addr_in];
            rd_out <= memory[addr_in] & ~stuck[addr_in];
        end
        else begin
            rd_out <= 'x;
        end
    end

endmodule

module fakeram7_256x32 (
    output reg [31:0] rd_out,
    input      [7:0]  addr_in,
    input             we_in,
    input      [31:0] wd_in,
    input             clk,
    input             ce_in
);

`include "tb/rdec_tb_faults.svh"

    reg [31:0] memory [0:255];
    reg [31:0] stuck [0:255];

    initial begin
        int plan;
        int lane;
        int fault_macro;
        int address;
        int bit_index;

        for (int word = 0; word < 256; word++)
            stuck[word] = '0;
        if (!$value$plusargs("faults=%d", plan))
            plan = 0;
        lane = lane_of_path($sformatf("%m"));
        if (lane >= 0) begin
            for (int index = 0; index < fault_count(plan, lane); index++) begin
                fault_at(plan, lane, index, fault_macro, address, bit_index);
                if (fault_macro == MACRO_PROGRAM)
                    stuck[address][bit_index] = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in & ~stuck[addr_in];
            rd_out <= memory[addr_in] & ~stuck[addr_in];
        end
        else begin
            rd_out <= 'x;
        end
    end

endmodule
