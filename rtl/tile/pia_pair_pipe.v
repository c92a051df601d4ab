module pia_pair_pipe #(
  parameter N_SEG = 16
) (
  input  wire         core_clk,
  input  wire         reset,

  input  wire         issue_valid,
  input  wire [1:0]   issue_slot,
  input  wire         issue_set,
  input  wire         issue_force,
  input  wire [1:0]   issue_buffer,
  input  wire [47:0]  issue_position,
  input  wire [9:0]   issue_index,
  input  wire [15:0]  issue_fprime,

  input  wire [7:0]   home_valid,
  input  wire [383:0] home_position,
  input  wire [79:0]  home_index,
  input  wire [127:0] home_fprime,

  input  wire [23:0]  rc2,
  input  wire [2:0]   tab_shift,

  output wire [4:0]   table_segment,
  input  wire [47:0]  rho_coefficients,
  input  wire [47:0]  phi_coefficients,
  input  wire [47:0]  rhop_coefficients,

  output reg          pair_valid,
  output reg          pair_hit,
  output reg  [1:0]   pair_slot,
  output reg          pair_set,
  output reg  [1:0]   pair_buffer,
  output reg  [15:0]  pair_density,
  output reg  [59:0]  pair_force,
  output reg  [59:0]  pair_reaction
);

  localparam [11:0] SEG_LIMIT = {7'd0, N_SEG[4:0]};

  // pair control, stages 1 to 15
  // info holds {buffer, set, slot, force}
  reg [15:1] valid;
  reg [15:1] hit;
  reg [5:0]  info [1:15];

  wire [2:0] home_select = {issue_set, issue_slot};
  wire       home_present = home_valid[home_select];
  wire       index_above;
  wire       in_range;
  wire       below_cutoff;
  wire       segment_ok;

  always @(posedge core_clk) begin
    if (reset) begin
      valid <= 15'd0;
      hit <= 15'd0;
    end else begin
      valid <= {valid[14:1], issue_valid};
      hit[1] <= issue_valid && home_present;
      hit[2] <= hit[1] && index_above && in_range;
      hit[4:3] <= hit[3:2];
      hit[5] <= hit[4] && below_cutoff && segment_ok;
      hit[15:6] <= hit[14:5];
    end
  end

  integer k;
  always @(posedge core_clk) begin
    info[1] <= {issue_buffer, issue_set, issue_slot, issue_force};
    for (k = 2; k <= 15; k = k + 1)
      info[k] <= info[k-1];
  end

  // stage 0: operand select
  reg [47:0] s1_record_position;
  reg [47:0] s1_home_position;
  reg [9:0]  s1_record_index;
  reg [9:0]  s1_home_index;
  reg [15:0] s1_record_fprime;
  reg [15:0] s1_home_fprime;

  always @(posedge core_clk) begin
    s1_record_position <= issue_position;
    s1_home_position <= home_position[48*home_select +: 48];
    s1_record_index <= issue_index;
    s1_home_index <= home_index[10*home_select +: 10];
    s1_record_fprime <= issue_fprime;
    s1_home_fprime <= home_fprime[16*home_select +: 16];
  end

  // stage 1: difference vector, index rule, fprime sum
  wire [16:0] difference_x = {s1_record_position[47], s1_record_position[47:32]} - {s1_home_position[47], s1_home_position[47:32]};
  wire [16:0] difference_y = {s1_record_position[31], s1_record_position[31:16]} - {s1_home_position[31], s1_home_position[31:16]};
  wire [16:0] difference_z = {s1_record_position[15], s1_record_position[15:0]} - {s1_home_position[15], s1_home_position[15:0]};
  wire        near_x = difference_x[16:11] == 6'b000000 || difference_x[16:11] == 6'b111111;
  wire        near_y = difference_y[16:11] == 6'b000000 || difference_y[16:11] == 6'b111111;
  wire        near_z = difference_z[16:11] == 6'b000000 || difference_z[16:11] == 6'b111111;

  assign index_above = s1_record_index > s1_home_index;
  assign in_range = near_x && near_y && near_z;

  reg [11:0] s2_dx;
  reg [11:0] s2_dy;
  reg [11:0] s2_dz;
  reg [16:0] s2_fprime_sum;

  always @(posedge core_clk) begin
    s2_dx <= difference_x[11:0];
    s2_dy <= difference_y[11:0];
    s2_dz <= difference_z[11:0];
    s2_fprime_sum <= {s1_record_fprime[15], s1_record_fprime} + {s1_home_fprime[15], s1_home_fprime};
  end

  // stage 2: squares
  wire signed [22:0] dx_wide = {{11{s2_dx[11]}}, s2_dx};
  wire signed [22:0] dy_wide = {{11{s2_dy[11]}}, s2_dy};
  wire signed [22:0] dz_wide = {{11{s2_dz[11]}}, s2_dz};

  reg [22:0] s3_square_x;
  reg [22:0] s3_square_y;
  reg [22:0] s3_square_z;

  always @(posedge core_clk) begin
    s3_square_x <= dx_wide * dx_wide;
    s3_square_y <= dy_wide * dy_wide;
    s3_square_z <= dz_wide * dz_wide;
  end

  // stage 3: r squared
  reg [23:0] s4_r2;

  always @(posedge core_clk) begin
    s4_r2 <= {1'b0, s3_square_x} + {1'b0, s3_square_y} + {1'b0, s3_square_z};
  end

  // stage 4: cutoff, segment and offset
  wire [23:0] scaled = s4_r2 >> tab_shift;

  assign below_cutoff = s4_r2 < rc2;
  assign segment_ok = scaled[23:12] < SEG_LIMIT;

  reg [4:0]  s5_segment;
  reg [11:0] s5_offset;

  always @(posedge core_clk) begin
    s5_segment <= scaled[16:12];
    s5_offset <= scaled[11:0];
  end

  // stage 5: table segment mux
  // bank 0 (rho) or bank 1 (phi'/r) feeds the first interpolator, bank 2
  // (rho'/r) the second
  assign table_segment = s5_segment;

  reg [47:0] s6_first;
  reg [47:0] s6_second;
  reg [11:0] s6_offset;

  always @(posedge core_clk) begin
    s6_first <= info[5][0] ? phi_coefficients : rho_coefficients;
    s6_second <= rhop_coefficients;
    s6_offset <= s5_offset;
  end

  // stage 6: c2 * u
  wire signed [27:0] offset_6 = {16'd0, s6_offset};
  wire signed [27:0] first_c2 = {{12{s6_first[15]}}, s6_first[15:0]};
  wire signed [27:0] second_c2 = {{12{s6_second[15]}}, s6_second[15:0]};

  reg [27:0] s7_first_p1;
  reg [27:0] s7_second_p1;
  reg [31:0] s7_first_c01;
  reg [31:0] s7_second_c01;
  reg [11:0] s7_offset;

  always @(posedge core_clk) begin
    s7_first_p1 <= first_c2 * offset_6;
    s7_second_p1 <= second_c2 * offset_6;
    s7_first_c01 <= s6_first[47:16];
    s7_second_c01 <= s6_second[47:16];
    s7_offset <= s6_offset;
  end

  // stage 7: a1 = c1 + rnd12(p1)
  // c1 and the rounding constant go into one add with p1, which gives the
  // same floor as rounding first
  /* verilator lint_off UNUSEDSIGNAL */
  wire [28:0] first_a1_sum = {s7_first_c01[15], s7_first_c01[15:0], 12'h800} + {s7_first_p1[27], s7_first_p1};
  wire [28:0] second_a1_sum = {s7_second_c01[15], s7_second_c01[15:0], 12'h800} + {s7_second_p1[27], s7_second_p1};
  /* verilator lint_on UNUSEDSIGNAL */

  reg [16:0] s8_first_a1;
  reg [16:0] s8_second_a1;
  reg [15:0] s8_first_c0;
  reg [15:0] s8_second_c0;
  reg [11:0] s8_offset;

  always @(posedge core_clk) begin
    s8_first_a1 <= first_a1_sum[28:12];
    s8_second_a1 <= second_a1_sum[28:12];
    s8_first_c0 <= s7_first_c01[31:16];
    s8_second_c0 <= s7_second_c01[31:16];
    s8_offset <= s7_offset;
  end

  // stage 8: a1 * u
  wire signed [28:0] offset_8 = {17'd0, s8_offset};
  wire signed [28:0] first_a1 = {{12{s8_first_a1[16]}}, s8_first_a1};
  wire signed [28:0] second_a1 = {{12{s8_second_a1[16]}}, s8_second_a1};

  reg [28:0] s9_first_p2;
  reg [28:0] s9_second_p2;
  reg [15:0] s9_first_c0;
  reg [15:0] s9_second_c0;

  always @(posedge core_clk) begin
    s9_first_p2 <= first_a1 * offset_8;
    s9_second_p2 <= second_a1 * offset_8;
    s9_first_c0 <= s8_first_c0;
    s9_second_c0 <= s8_second_c0;
  end

  // stage 9: y = sat16(c0 + rnd12(p2))
  /* verilator lint_off UNUSEDSIGNAL */
  wire [29:0] first_y_sum = {{2{s9_first_c0[15]}}, s9_first_c0, 12'h800} + {s9_first_p2[28], s9_first_p2};
  wire [29:0] second_y_sum = {{2{s9_second_c0[15]}}, s9_second_c0, 12'h800} + {s9_second_p2[28], s9_second_p2};
  /* verilator lint_on UNUSEDSIGNAL */
  wire [17:0] first_y_wide = first_y_sum[29:12];
  wire [17:0] second_y_wide = second_y_sum[29:12];
  wire        first_y_fits = first_y_wide[17:15] == 3'b000 || first_y_wide[17:15] == 3'b111;
  wire        second_y_fits = second_y_wide[17:15] == 3'b000 || second_y_wide[17:15] == 3'b111;

  reg [15:0] s10_first_y;
  reg [15:0] s10_second_y;

  always @(posedge core_clk) begin
    s10_first_y <= first_y_fits ? first_y_wide[15:0] : {first_y_wide[17], {15{!first_y_wide[17]}}};
    s10_second_y <= second_y_fits ? second_y_wide[15:0] : {second_y_wide[17], {15{!second_y_wide[17]}}};
  end

  // stage 10: q = (F'home + F'record) * y_rhop
  reg [16:0] s3_fprime_sum;
  reg [16:0] s4_fprime_sum;
  reg [16:0] s5_fprime_sum;
  reg [16:0] s6_fprime_sum;
  reg [16:0] s7_fprime_sum;
  reg [16:0] s8_fprime_sum;
  reg [16:0] s9_fprime_sum;
  reg [16:0] s10_fprime_sum;

  always @(posedge core_clk) begin
    s3_fprime_sum <= s2_fprime_sum;
    s4_fprime_sum <= s3_fprime_sum;
    s5_fprime_sum <= s4_fprime_sum;
    s6_fprime_sum <= s5_fprime_sum;
    s7_fprime_sum <= s6_fprime_sum;
    s8_fprime_sum <= s7_fprime_sum;
    s9_fprime_sum <= s8_fprime_sum;
    s10_fprime_sum <= s9_fprime_sum;
  end

  wire signed [32:0] fprime_wide = {{16{s10_fprime_sum[16]}}, s10_fprime_sum};
  wire signed [32:0] rhop_wide = {{17{s10_second_y[15]}}, s10_second_y};

  reg [32:0] s11_q;
  reg [15:0] s11_first_y;

  always @(posedge core_clk) begin
    s11_q <= fprime_wide * rhop_wide;
    s11_first_y <= s10_first_y;
  end

  // stage 11: s = sat16(y_phi + rnd12(q)), or the density term max(0, y_rho)
  /* verilator lint_off UNUSEDSIGNAL */
  wire [32:0] scalar_sum = {{5{s11_first_y[15]}}, s11_first_y, 12'h800} + s11_q;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [20:0] scalar_wide = scalar_sum[32:12];
  wire        scalar_fits = scalar_wide[20:15] == 6'b000000 || scalar_wide[20:15] == 6'b111111;
  wire [15:0] force_scalar = scalar_fits ? scalar_wide[15:0] : {scalar_wide[20], {15{!scalar_wide[20]}}};
  wire [15:0] density_term = s11_first_y[15] ? 16'd0 : s11_first_y;

  reg [15:0] s12_scalar;

  always @(posedge core_clk) begin
    s12_scalar <= info[11][0] ? force_scalar : density_term;
  end

  // difference vector to stage 12
  reg [35:0] s3_difference;
  reg [35:0] s4_difference;
  reg [35:0] s5_difference;
  reg [35:0] s6_difference;
  reg [35:0] s7_difference;
  reg [35:0] s8_difference;
  reg [35:0] s9_difference;
  reg [35:0] s10_difference;
  reg [35:0] s11_difference;
  reg [35:0] s12_difference;

  always @(posedge core_clk) begin
    s3_difference <= {s2_dx, s2_dy, s2_dz};
    s4_difference <= s3_difference;
    s5_difference <= s4_difference;
    s6_difference <= s5_difference;
    s7_difference <= s6_difference;
    s8_difference <= s7_difference;
    s9_difference <= s8_difference;
    s10_difference <= s9_difference;
    s11_difference <= s10_difference;
    s12_difference <= s11_difference;
  end

  // stage 12: s * d
  wire signed [27:0] scalar_12 = {{12{s12_scalar[15]}}, s12_scalar};
  wire signed [27:0] dx_12 = {{16{s12_difference[35]}}, s12_difference[35:24]};
  wire signed [27:0] dy_12 = {{16{s12_difference[23]}}, s12_difference[23:12]};
  wire signed [27:0] dz_12 = {{16{s12_difference[11]}}, s12_difference[11:0]};

  reg [27:0] s13_product_x;
  reg [27:0] s13_product_y;
  reg [27:0] s13_product_z;
  reg [15:0] s13_scalar;

  always @(posedge core_clk) begin
    s13_product_x <= scalar_12 * dx_12;
    s13_product_y <= scalar_12 * dy_12;
    s13_product_z <= scalar_12 * dz_12;
    s13_scalar <= s12_scalar;
  end

  // stage 13: f = rnd8(s * d)
  /* verilator lint_off UNUSEDSIGNAL */
  wire [27:0] rounded_x = s13_product_x + 28'd128;
  wire [27:0] rounded_y = s13_product_y + 28'd128;
  wire [27:0] rounded_z = s13_product_z + 28'd128;
  /* verilator lint_on UNUSEDSIGNAL */

  reg [59:0] s14_force;
  reg [15:0] s14_scalar;

  always @(posedge core_clk) begin
    s14_force <= {rounded_x[27:8], rounded_y[27:8], rounded_z[27:8]};
    s14_scalar <= s13_scalar;
  end

  // stage 14: contributions of the pass
  reg [59:0] s15_force;
  reg [15:0] s15_density;

  always @(posedge core_clk) begin
    s15_force <= info[14][0] ? s14_force : 60'd0;
    s15_density <= info[14][0] ? 16'd0 : s14_scalar;
  end

  // stage 15: reaction on the record
  always @(posedge core_clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
      pair_hit <= 1'b0;
    end else begin
      pair_valid <= valid[15];
      pair_hit <= hit[15];
    end
  end

  always @(posedge core_clk) begin
    pair_buffer <= info[15][5:4];
    pair_set <= info[15][3];
    pair_slot <= info[15][2:1];
    pair_density <= s15_density;
    pair_force <= s15_force;
    pair_reaction[59:40] <= 20'd0 - s15_force[59:40];
    pair_reaction[39:20] <= 20'd0 - s15_force[39:20];
    pair_reaction[19:0] <= 20'd0 - s15_force[19:0];
  end

endmodule
