// Kit macro models with the cell at +stuck_addr and +stuck_bit stuck at 0 in the macro that
// +stuck_lane and +stuck_macro name. A negative bit leaves every macro fault free.

module fakeram_256x64 (
    output reg [63:0] rd_out,
    input      [7:0]  addr_in,
    input             we_in,
    input      [63:0] wd_in,
    input             clk,
    input             ce_in
);

`include "tb/netlist/rdec_macro_path.svh"

    reg [63:0] memory [0:255];
    reg [63:0] stuck [0:255];

    initial begin
        int lane;
        int macro;
        int address;
        int bit_index;

        for (int word = 0; word < 256; word++)
            stuck[word] = '0;
        if (!$value$plusargs("stuck_lane=%d", lane))
            lane = -1;
        if (!$value$plusargs("stuck_macro=%d", macro))
            macro = -1;
        if (!$value$plusargs("stuck_addr=%d", address))
            address = 0;
        if (!$value$plusargs("stuck_bit=%d", bit_index))
            bit_index = -1;
        if (lane >= 0 && lane == lane_of_path($sformatf("%m")) && macro == macro_of_path($sformatf("%m"))
            && bit_index >= 0 && bit_index < 64) begin
            stuck[address % 256][bit_index] = 1'b1;
            $display("%m: bit %0d of word %0d stuck at 0", bit_index, address % 256);
        end
    end

    always @(posedge clk) begin
        if (ce_in === 1'b1 && we_in === 1'b1)
            memory[addr_in] <= wd_in & ~stuck[addr_in];
        if (ce_in === 1'b1 && we_in === 1'b0)
            rd_out <= memory[addr_in] & ~stuck[addr_in];
        else
            rd_out <= 'x;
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

`include "tb/netlist/rdec_macro_path.svh"

    reg [31:0] memory [0:255];
    reg [31:0] stuck [0:255];

    initial begin
        int lane;
        int macro;
        int address;
        int bit_index;

        for (int word = 0; word < 256; word++)
            stuck[word] = '0;
        if (!$value$plusargs("stuck_lane=%d", lane))
            lane = -1;
        if (!$value$plusargs("stuck_macro=%d", macro))
            macro = -1;
        if (!$value$plusargs("stuck_addr=%d", address))
            address = 0;
        if (!$value$plusargs("stuck_bit=%d", bit_index))
            bit_index = -1;
        if (lane >= 0 && lane == lane_of_path($sformatf("%m")) && macro == macro_of_path($sformatf("%m"))
            && bit_index >= 0 && bit_index < 32) begin
            stuck[address % 256][bit_index] = 1'b1;
            $display("%m: bit %0d of word %0d stuck at 0", bit_index, address % 256);
        end
    end

    always @(posedge clk) begin
        if (ce_in === 1'b1 && we_in === 1'b1)
            memory[addr_in] <= wd_in & ~stuck[addr_in];
        if (ce_in === 1'b1 && we_in === 1'b0)
            rd_out <= memory[addr_in] & ~stuck[addr_in];
        else
            rd_out <= 'x;
    end

endmodule
