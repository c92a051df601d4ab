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

  input  wire [143:0] record_position,
  input  wire [47:0]  record_fprime,

  input  wire [7:0]   home_valid,
  input  wire [383:0] home_position,
  input  wire [79:0]  home_index,
  input  wire [127:0] home_fprime,

  input  wire [23:0]  rc2,
  input  wire [2:0]   tab_shift,

  output wire [4:0]   rhop_c2_segment,
  output wire [4:0]   first_c2_segment,
  output wire [4:0]   c1_segment,
  output wire [4:0]   c0_segment,
  input  wire [47:0]  c2_coefficients,
  input  wire [47:0]  c1_coefficients,
  input  wire [47:0]  c0_coefficients,

  output reg          pair_valid,
  output reg          pair_hit,
  output reg  [1:0]   pair_slot,
  output reg          pair_set,
  output reg  [1:0]   pair_buffer,
  output reg  [15:0]  pair_density,
  output reg  [59:0]  pair_force
);

  localparam [11:0] SEG_LIMIT = {7'd0, N_SEG[4:0]};

  // pairs issue at least two cycles apart, so a stage and the stage after it
  // never hold two pairs at once, and the squarer, the interpolator and one
  // force multiplier each serve one pair in two consecutive stages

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
      hit[5:3] <= hit[4:2];
      hit[6] <= hit[5] && below_cutoff && segment_ok;
      hit[15:7] <= hit[14:6];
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

  always @(posedge core_clk) begin
    s1_record_position <= issue_position;
    s1_home_position <= home_position[48*home_select +: 48];
    s1_record_index <= issue_index;
    s1_home_index <= home_index[10*home_select +: 10];
  end

  // stage 1: difference vector, index rule
  wire [16:0] difference_x = {s1_record_position[47], s1_record_position[47:32]} - {s1_home_position[47], s1_home_position[47:32]};
  wire [16:0] difference_y = {s1_record_position[31], s1_record_position[31:16]} - {s1_home_position[31], s1_home_position[31:16]};
  wire [16:0] difference_z = {s1_record_position[15], s1_record_position[15:0]} - {s1_home_position[15], s1_home_position[15:0]};
  wire        near_x = difference_x[16:11] == 6'b000000 || difference_x[16:11] == 6'b111111;
  wire        near_y = difference_y[16:11] == 6'b000000 || difference_y[16:11] == 6'b111111;
  wire        near_z = difference_z[16:11] == 6'b000000 || difference_z[16:11] == 6'b111111;

  assign index_above = s1_record_index > s1_home_index;
  assign in_range = near_x && near_y && near_z;

  reg [11:0] s2_dy;
  reg [11:0] s2_dz;
  reg [11:0] square_operand;

  always @(posedge core_clk) begin
    s2_dy <= difference_y[11:0];
    s2_dz <= difference_z[11:0];
    square_operand <= valid[2] ? s2_dz : difference_x[11:0];
  end

  // stages 2 and 3: dx squared, then dz squared, on one squarer
  wire signed [22:0] square_a_wide = {{11{square_operand[11]}}, square_operand};
  wire signed [22:0] square_b_wide = {{11{s2_dy[11]}}, s2_dy};

  reg [22:0] square_a;
  reg [22:0] square_b;

  always @(posedge core_clk) begin
    square_a <= square_a_wide * square_a_wide;
    square_b <= square_b_wide * square_b_wide;
  end

  // stage 3: dx squared plus dy squared
  reg [23:0] s4_partial;

  always @(posedge core_clk) begin
    s4_partial <= {1'b0, square_a} + {1'b0, square_b};
  end

  // stage 4: r squared
  reg [23:0] s5_r2;

  always @(posedge core_clk) begin
    s5_r2 <= s4_partial + {1'b0, square_a};
  end

  // stage 5: cutoff, segment and offset
  wire [23:0] scaled = s5_r2 >> tab_shift;

  assign below_cutoff = s5_r2 < rc2;
  assign segment_ok = scaled[23:12] < SEG_LIMIT;

  reg [4:0]  s6_segment;
  reg [11:0] s6_offset;
  reg [4:0]  s7_segment;
  reg [11:0] s7_offset;

  always @(posedge core_clk) begin
    s6_segment <= scaled[16:12];
    s6_offset <= scaled[11:0];
    s7_segment <= s6_segment;
    s7_offset <= s6_offset;
  end

  // stages 7 to 12: one interpolator, rho'/r table first, then rho or phi'/r
  // bank 0 rho, 1 phi'/r, 2 rho'/r
  reg [15:0] interp_c2;
  reg [11:0] interp_offset;
  reg [4:0]  interp_segment;
  reg [1:0]  interp_bank;

  assign rhop_c2_segment = s7_segment;
  assign first_c2_segment = interp_segment;

  always @(posedge core_clk) begin
    if (valid[8]) begin
      interp_c2 <= info[8][0] ? c2_coefficients[31:16] : c2_coefficients[15:0];
      interp_bank <= {1'b0, info[8][0]};
    end else begin
      interp_c2 <= c2_coefficients[47:32];
      interp_offset <= s7_offset;
      interp_segment <= s7_segment;
      interp_bank <= 2'd2;
    end
  end

  // p1 = c2 * u
  wire signed [27:0] interp_c2_wide = {{12{interp_c2[15]}}, interp_c2};
  wire signed [27:0] interp_offset_wide = {16'd0, interp_offset};

  reg [27:0] p1_product;
  reg [11:0] p1_offset;
  reg [4:0]  p1_segment;
  reg [1:0]  p1_bank;

  always @(posedge core_clk) begin
    p1_product <= interp_c2_wide * interp_offset_wide;
    p1_offset <= interp_offset;
    p1_segment <= interp_segment;
    p1_bank <= interp_bank;
  end

  // a1 = c1 + rnd12(p1)
  // c1 and the rounding constant go into one add with p1, which gives the
  // same floor as rounding first
  assign c1_segment = p1_segment;

  wire [15:0] c1 = p1_bank[1] ? c1_coefficients[47:32] : p1_bank[0] ? c1_coefficients[31:16] : c1_coefficients[15:0];
  /* verilator lint_off UNUSEDSIGNAL */
  wire [28:0] a1_sum = {c1[15], c1, 12'h800} + {p1_product[27], p1_product};
  /* verilator lint_on UNUSEDSIGNAL */

  reg [16:0] a1;
  reg [11:0] a1_offset;
  reg [4:0]  a1_segment;
  reg [1:0]  a1_bank;

  always @(posedge core_clk) begin
    a1 <= a1_sum[28:12];
    a1_offset <= p1_offset;
    a1_segment <= p1_segment;
    a1_bank <= p1_bank;
  end

  // p2 = a1 * u
  wire signed [28:0] a1_wide = {{12{a1[16]}}, a1};
  wire signed [28:0] a1_offset_wide = {17'd0, a1_offset};

  reg [28:0] p2_product;
  reg [4:0]  p2_segment;
  reg [1:0]  p2_bank;

  always @(posedge core_clk) begin
    p2_product <= a1_wide * a1_offset_wide;
    p2_segment <= a1_segment;
    p2_bank <= a1_bank;
  end

  // y = sat16(c0 + rnd12(p2))
  assign c0_segment = p2_segment;

  wire [15:0] c0 = p2_bank[1] ? c0_coefficients[47:32] : p2_bank[0] ? c0_coefficients[31:16] : c0_coefficients[15:0];
  /* verilator lint_off UNUSEDSIGNAL */
  wire [29:0] y_sum = {{2{c0[15]}}, c0, 12'h800} + {p2_product[28], p2_product};
  /* verilator lint_on UNUSEDSIGNAL */
  wire [17:0] y_wide = y_sum[29:12];
  wire        y_fits = y_wide[17:15] == 3'b000 || y_wide[17:15] == 3'b111;

  reg [15:0] interp_y;

  always @(posedge core_clk) begin
    interp_y <= y_fits ? y_wide[15:0] : {y_wide[17], {15{!y_wide[17]}}};
  end

  // stage 11: fprime sum, read again from the record buffer and the home slot
  // both hold still until the record has left, which the link stage asserts
  wire [1:0]  sum_buffer = info[11][5:4];
  wire [2:0]  sum_home = info[11][3:1];
  wire [15:0] sum_record_fprime = record_fprime[16*sum_buffer +: 16];
  wire [15:0] sum_home_fprime = home_fprime[16*sum_home +: 16];

  reg [16:0] fprime_sum;

  always @(posedge core_clk) begin
    fprime_sum <= {sum_record_fprime[15], sum_record_fprime} + {sum_home_fprime[15], sum_home_fprime};
  end

  // stage 12: q = (F'home + F'record) * y_rhop
  wire signed [32:0] fprime_wide = {{16{fprime_sum[16]}}, fprime_sum};
  wire signed [32:0] rhop_wide = {{17{interp_y[15]}}, interp_y};

  reg [32:0] q;

  always @(posedge core_clk) begin
    q <= fprime_wide * rhop_wide;
  end

  // stage 13: s = sat16(y_phi + rnd12(q)), or the density term max(0, y_rho)
  /* verilator lint_off UNUSEDSIGNAL */
  wire [32:0] scalar_sum = {{5{interp_y[15]}}, interp_y, 12'h800} + q;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [20:0] scalar_wide = scalar_sum[32:12];
  wire        scalar_fits = scalar_wide[20:15] == 6'b000000 || scalar_wide[20:15] == 6'b111111;
  wire [15:0] force_scalar = scalar_fits ? scalar_wide[15:0] : {scalar_wide[20], {15{!scalar_wide[20]}}};
  wire [15:0] density_term = interp_y[15] ? 16'd0 : interp_y;

  // held for stages 14 and 15
  reg [15:0] scalar;

  always @(posedge core_clk) begin
    if (valid[13])
      scalar <= info[13][0] ? force_scalar : density_term;
  end

  // stage 13: difference vector again, zero in a density pass
  wire [1:0]  vector_buffer = info[13][5:4];
  wire [2:0]  vector_home = info[13][3:1];
  /* verilator lint_off UNUSEDSIGNAL */
  wire [47:0] vector_record = record_position[48*vector_buffer +: 48];
  wire [47:0] vector_origin = home_position[48*vector_home +: 48];
  /* verilator lint_on UNUSEDSIGNAL */
  wire [11:0] vector_x = vector_record[43:32] - vector_origin[43:32];
  wire [11:0] vector_y = vector_record[27:16] - vector_origin[27:16];
  wire [11:0] vector_z = vector_record[11:0] - vector_origin[11:0];
  wire [35:0] vector = info[13][0] ? {vector_x, vector_y, vector_z} : 36'd0;

  reg [11:0] product_operand;
  reg [11:0] s14_dy;
  reg [11:0] s14_dz;

  always @(posedge core_clk) begin
    product_operand <= valid[14] ? s14_dz : vector[35:24];
    s14_dy <= vector[23:12];
    s14_dz <= vector[11:0];
  end

  // stages 14 and 15: s * dx, then s * dz, on one multiplier; s * dy beside it
  wire signed [27:0] scalar_wide_14 = {{12{scalar[15]}}, scalar};
  wire signed [27:0] operand_wide = {{16{product_operand[11]}}, product_operand};
  wire signed [27:0] dy_wide = {{16{s14_dy[11]}}, s14_dy};

  reg [27:0] product_a;
  reg [27:0] product_y;

  always @(posedge core_clk) begin
    product_a <= scalar_wide_14 * operand_wide;
    product_y <= scalar_wide_14 * dy_wide;
  end

  // stage 15: f = rnd8(s * d) for x and y, density of the pass
  /* verilator lint_off UNUSEDSIGNAL */
  wire [27:0] rounded_a = product_a + 28'd128;
  wire [27:0] rounded_y = product_y + 28'd128;
  /* verilator lint_on UNUSEDSIGNAL */

  reg [19:0] s16_fx;
  reg [19:0] s16_fy;
  reg [15:0] s16_density;

  always @(posedge core_clk) begin
    s16_fx <= rounded_a[27:8];
    s16_fy <= rounded_y[27:8];
    s16_density <= info[15][0] ? 16'd0 : scalar;
  end

  // stage 15: pair control to the accumulate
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
  end

  // stage 16: f = rnd8(s * dz)
  always @(posedge core_clk) begin
    pair_density <= s16_density;
    pair_force <= {s16_fx, s16_fy, rounded_a[27:8]};
  end

`ifndef SYNTHESIS
  // checks run once reset has been seen, because registers power up arbitrary
  reg checks_armed = 1'b0;

  always @(posedge core_clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  // shared stages
  always @(posedge core_clk) begin
    if (!reset && checks_armed) begin
      assert (!(issue_valid && valid[1]))
        else $error("pia_tile: pairs issued in consecutive cycles");
    end
  end
`endif

endmodule
