// Register for static test controls, kept off the scan chains
module rdec_static_reg #(
    parameter WIDTH = 1
) (
    input              clk,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    reg [WIDTH-1:0] value_q;

    always @(posedge clk) begin
        value_q <= d;
    end

    assign q = value_q;

endmodule
