module pia_mesh_port (
    input core_clk,
    input in_valid,
    input [127:0] in_data,
    output reg out_valid,
    output reg [127:0] out_data
);

    // no reset, the network flushes the channel while it is in reset
    always @(posedge core_clk) begin
        out_valid <= in_valid;
        out_data <= in_data;
    end

endmodule
