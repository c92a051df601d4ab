module pia_accumulate (
  input  wire         core_clk,
  input  wire         reset,

  input  wire         pair_valid,
  input  wire         pair_hit,
  input  wire [1:0]   pair_slot,
  input  wire         pair_set,
  input  wire [1:0]   pair_buffer,
  input  wire [15:0]  pair_density,
  input  wire [59:0]  pair_force,

  input  wire [767:0] home_sums,
  output wire [1:0]   start_buffer,
  input  wire [95:0]  start_sums,

  output wire [7:0]   home_update,
  output wire [95:0]  home_update_sums,
  output reg          done,
  output reg  [1:0]   done_buffer,
  output reg  [95:0]  record_sums
);

  function [23:0] add_saturate;
    input [23:0] a;
    input [23:0] b;
    reg   [24:0] sum;
    begin
      sum = {a[23], a} + {b[23], b};
      if (sum[24] != sum[23])
        add_saturate = {sum[24], {23{!sum[24]}}};
      else
        add_saturate = sum[23:0];
    end
  endfunction

  function [23:0] subtract_saturate;
    input [23:0] a;
    input [23:0] b;
    reg   [24:0] difference;
    begin
      difference = {a[23], a} - {b[23], b};
      if (difference[24] != difference[23])
        subtract_saturate = {difference[24], {23{!difference[24]}}};
      else
        subtract_saturate = difference[23:0];
    end
  endfunction

  // stage 16: home operand read
  // Updates of one home slot are at least 8 cycles apart, so its sums can be
  // read a cycle ahead and the slot mux stays out of the accumulate stage.
  wire [2:0] home_select = {pair_set, pair_slot};

  reg         add_valid;
  reg         add_hit;
  reg [2:0]   add_target;
  reg [1:0]   add_buffer;
  reg [95:0]  home_operand;

  always @(posedge core_clk) begin
    if (reset) begin
      add_valid <= 1'b0;
      add_hit <= 1'b0;
    end else begin
      add_valid <= pair_valid;
      add_hit <= pair_hit;
    end
  end

  always @(posedge core_clk) begin
    add_target <= home_select;
    add_buffer <= pair_buffer;
    home_operand <= home_sums[96*home_select +: 96];
  end

  // pair density and force arrive from the pipe in stage 17
  wire [23:0] density = {8'd0, pair_density};
  wire [23:0] force_x = {{4{pair_force[59]}}, pair_force[59:40]};
  wire [23:0] force_y = {{4{pair_force[39]}}, pair_force[39:20]};
  wire [23:0] force_z = {{4{pair_force[19]}}, pair_force[19:0]};

  // stage 17: home slot accumulate
  wire add_enable = add_valid && add_hit;

  assign home_update[0] = add_enable && add_target == 3'd0;
  assign home_update[1] = add_enable && add_target == 3'd1;
  assign home_update[2] = add_enable && add_target == 3'd2;
  assign home_update[3] = add_enable && add_target == 3'd3;
  assign home_update[4] = add_enable && add_target == 3'd4;
  assign home_update[5] = add_enable && add_target == 3'd5;
  assign home_update[6] = add_enable && add_target == 3'd6;
  assign home_update[7] = add_enable && add_target == 3'd7;

  assign home_update_sums[95:72] = add_saturate(home_operand[95:72], density);
  assign home_update_sums[71:48] = add_saturate(home_operand[71:48], force_x);
  assign home_update_sums[47:24] = add_saturate(home_operand[47:24], force_y);
  assign home_update_sums[23:0] = add_saturate(home_operand[23:0], force_z);

  // stage 17: record accumulate of the reaction, loaded from the buffer one cycle before slot 0
  wire start = pair_valid && pair_slot == 2'd0;

  assign start_buffer = pair_buffer;

  always @(posedge core_clk) begin
    if (start) begin
      record_sums <= start_sums;
    end else if (add_enable) begin
      record_sums[95:72] <= add_saturate(record_sums[95:72], density);
      record_sums[71:48] <= subtract_saturate(record_sums[71:48], force_x);
      record_sums[47:24] <= subtract_saturate(record_sums[47:24], force_y);
      record_sums[23:0] <= subtract_saturate(record_sums[23:0], force_z);
    end
  end

  // record complete after slot 3
  always @(posedge core_clk) begin
    if (reset)
      done <= 1'b0;
    else
      done <= add_valid && add_target[1:0] == 2'd3;
  end

  always @(posedge core_clk) begin
    done_buffer <= add_buffer;
  end

endmodule
