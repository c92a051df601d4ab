module pia_mesh_stage (
  input  wire         core_clk,
  input  wire         in_valid,
  input  wire [127:0] in_data,
  output reg          out_valid,
  output reg  [127:0] out_data
);

  // no reset, the stage forwards flits in reset and out of it
  always @(posedge core_clk) begin
    out_valid <= in_valid;
    out_data <= in_data;
  end

endmodule
