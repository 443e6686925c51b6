// fakeram_256x64 with bit STUCK_BIT of word STUCK_ADDR stuck at 0, both set by defparam on one macro instance (the default -1 is fault free)
module fakeram_256x64 #(
    parameter integer STUCK_BIT = -1,
    parameter [7:0] STUCK_ADDR = 8'd0
) (
    output reg [63:0] rd_out,
    input      [7:0]  addr_in,
    input             we_in,
    input      [63:0] wd_in,
    input             clk,
    input             ce_in
);

    reg [63:0] memory [0:255];
    reg [63:0] stuck_mask;

    initial begin
        stuck_mask = {64{1'b1}};
        if (STUCK_BIT >= 0 && STUCK_BIT < 64) begin
            stuck_mask[STUCK_BIT] = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (ce_in === 1'b1 && we_in === 1'b1) begin
            if (addr_in == STUCK_ADDR) begin
                memory[addr_in] <= wd_in & stuck_mask;
            end
            else begin
                memory[addr_in] <= wd_in;
            end
        end
        if (ce_in === 1'b1 && we_in === 1'b0) begin
            rd_out <= memory[addr_in];
        end
        else begin
            rd_out <= {64{1'bx}};
        end
    end

endmodule
