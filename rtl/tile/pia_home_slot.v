module pia_home_slot (
  input  wire        clock,
  input  wire        reset,
  input  wire        load,
  input  wire        load_empty,
  input  wire [47:0] load_position,
  input  wire [9:0]  load_index,
  input  wire [15:0] load_fprime,
  input  wire        update,
  input  wire [95:0] update_sums,
  output reg         valid,
  output reg  [47:0] position,
  output reg  [9:0]  index,
  output reg  [15:0] fprime,
  output reg  [95:0] sums
);

  always @(posedge clock) begin
    if (reset)
      valid <= 1'b0;
    else if (load)
      valid <= !load_empty;
  end

  always @(posedge clock) begin
    if (load) begin
      position <= load_position;
      index <= load_index;
      fprime <= load_fprime;
    end
  end

  // rho, fx, fy, fz
  always @(posedge clock) begin
    if (load)
      sums <= 96'd0;
    else if (update)
      sums <= update_sums;
  end

endmodule
