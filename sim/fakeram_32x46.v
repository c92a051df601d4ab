module fakeram_32x46 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    parameter BITS = 46;
    parameter WORD_DEPTH = 32;
    parameter ADDR_WIDTH = 5;

    output reg [BITS-1:0] rd_out;
    input [ADDR_WIDTH-1:0] addr_in;
    input we_in;
    input [BITS-1:0] wd_in;
    input clk;
    input ce_in;

    reg [BITS-1:0] mem [0:WORD_DEPTH-1];

    // a write replaces the word, unlike the kit model, which ORs it into the old one
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {BITS{1'bx}};
        end
    end

endmodule
