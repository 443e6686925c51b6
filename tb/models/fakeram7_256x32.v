// Behavioural model of the kit's fakeram7_256x32 macro, with unknown read data after a cycle without a read
module fakeram7_256x32 (
    output reg [31:0] rd_out,
    input      [7:0]  addr_in,
    input             we_in,
    input      [31:0] wd_in,
    input             clk,
    input             ce_in
);

    reg [31:0] memory [0:255];

    always @(posedge clk) begin
        if (ce_in === 1'b1 && we_in === 1'b1) begin
            memory[addr_in] <= wd_in;
        end
        if (ce_in === 1'b1 && we_in === 1'b0) begin
            rd_out <= memory[addr_in];
        end
        else begin
            rd_out <= {32{1'bx}};
        end
    end

endmodule
