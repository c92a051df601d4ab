module pia_tile #(
  parameter N_SEG = 8
) (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         rec_in_valid,
  input  wire [1:0]   rec_in_kind,
  input  wire [175:0] rec_in_data,
  output wire         rec_out_valid,
  output wire [1:0]   rec_out_kind,
  output wire [175:0] rec_out_data,

  input  wire         mesh_eb_in_valid,
  input  wire [127:0] mesh_eb_in_data,
  output wire         mesh_eb_out_valid,
  output wire [127:0] mesh_eb_out_data,
  input  wire         mesh_wb_in_valid,
  input  wire [127:0] mesh_wb_in_data,
  output wire         mesh_wb_out_valid,
  output wire [127:0] mesh_wb_out_data,

  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]   scan_out
);

  // scan chains are stitched after placement
  assign scan_out = 4'b0000;

  // reset register
  reg  rst_n_q;
  wire reset = !rst_n_q;

  always @(posedge core_clk) begin
    rst_n_q <= rst_n;
  end

  // mesh channel
  pia_mesh_stage mesh_eb (
    .core_clk(core_clk),
    .in_valid(mesh_eb_in_valid),
    .in_data(mesh_eb_in_data),
    .out_valid(mesh_eb_out_valid),
    .out_data(mesh_eb_out_data)
  );

  pia_mesh_stage mesh_wb (
    .core_clk(core_clk),
    .in_valid(mesh_wb_in_valid),
    .in_data(mesh_wb_in_data),
    .out_valid(mesh_wb_out_valid),
    .out_data(mesh_wb_out_data)
  );

  // link
  wire         issue_valid;
  wire [1:0]   issue_slot;
  wire         issue_set;
  wire         issue_force;
  wire [1:0]   issue_buffer;
  wire [47:0]  issue_position;
  wire [9:0]   issue_index;
  wire [143:0] record_position;
  wire [47:0]  record_fprime;
  wire [1:0]   start_buffer;
  wire [95:0]  start_sums;
  wire         done;
  wire [1:0]   done_buffer;
  wire [95:0]  record_sums;
  wire         home_load;
  wire         home_load_set;
  wire [1:0]   home_load_slot;
  wire         home_load_empty;
  wire [47:0]  home_load_position;
  wire [9:0]   home_load_index;
  wire [15:0]  home_load_fprime;
  wire [7:0]   home_valid;
  wire [383:0] home_position;
  wire [79:0]  home_index;
  wire [127:0] home_fprime;
  wire [767:0] home_sums;
  wire [7:0]   home_update;
  wire [95:0]  home_update_sums;
  wire [2:0]   table_write;
  wire [4:0]   table_segment;
  wire [47:0]  table_coefficients;
  wire [23:0]  rc2;
  wire [2:0]   tab_shift;
  wire [4:0]   rhop_c2_segment;
  wire [4:0]   first_c2_segment;
  wire [4:0]   c1_segment;
  wire [4:0]   c0_segment;
  wire         pair_valid;
  wire         pair_hit;
  wire [1:0]   pair_slot;
  wire         pair_set;
  wire [1:0]   pair_buffer;
  wire [15:0]  pair_density;
  wire [59:0]  pair_force;

  pia_link_stage #(
    .N_SEG(N_SEG)
  ) link (
    .core_clk(core_clk),
    .reset(reset),
    .rec_in_valid(rec_in_valid),
    .rec_in_kind(rec_in_kind),
    .rec_in_data(rec_in_data),
    .rec_out_valid(rec_out_valid),
    .rec_out_kind(rec_out_kind),
    .rec_out_data(rec_out_data),
    .issue_valid(issue_valid),
    .issue_slot(issue_slot),
    .issue_set(issue_set),
    .issue_force(issue_force),
    .issue_buffer(issue_buffer),
    .issue_position(issue_position),
    .issue_index(issue_index),
    .record_position(record_position),
    .record_fprime(record_fprime),
    .start_buffer(start_buffer),
    .start_sums(start_sums),
    .done(done),
    .done_buffer(done_buffer),
    .done_sums(record_sums),
    .home_load(home_load),
    .home_load_set(home_load_set),
    .home_load_slot(home_load_slot),
    .home_load_empty(home_load_empty),
    .home_load_position(home_load_position),
    .home_load_index(home_load_index),
    .home_load_fprime(home_load_fprime),
    .home_valid(home_valid),
    .home_position(home_position),
    .home_index(home_index),
    .home_fprime(home_fprime),
    .home_sums(home_sums),
    .table_write(table_write),
    .table_segment(table_segment),
    .table_coefficients(table_coefficients),
    .rc2(rc2),
    .tab_shift(tab_shift)
  );

  // home slots, set 0 in slots 0 to 3 and set 1 in slots 4 to 7
  wire [1:0] home_clock;

  genvar set;
  generate
    for (set = 0; set < 2; set = set + 1) begin : home_set
      localparam NUMBER = set;
      wire enable = reset || (home_load && home_load_set == NUMBER[0]) || home_update[4*set +: 4] != 4'd0;

      pia_clock_gate gate (
        .clock(core_clk),
        .enable(enable),
        .test_enable(scan_en),
        .gated_clock(home_clock[set])
      );
    end
  endgenerate

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : home
      localparam [2:0] NUMBER = slot;

      pia_home_slot atom (
        .clock(home_clock[slot / 4]),
        .reset(reset),
        .load(home_load && {home_load_set, home_load_slot} == NUMBER),
        .load_empty(home_load_empty),
        .load_position(home_load_position),
        .load_index(home_load_index),
        .load_fprime(home_load_fprime),
        .update(home_update[slot]),
        .update_sums(home_update_sums),
        .valid(home_valid[slot]),
        .position(home_position[48*slot +: 48]),
        .index(home_index[10*slot +: 10]),
        .fprime(home_fprime[16*slot +: 16]),
        .sums(home_sums[96*slot +: 96])
      );
    end
  endgenerate

  // tables: rho, phi'/r, rho'/r
  wire [47:0] c2_coefficients;
  wire [47:0] c1_coefficients;
  wire [47:0] c0_coefficients;

  genvar bank;
  generate
    for (bank = 0; bank < 3; bank = bank + 1) begin : table_bank
      wire clock;

      pia_clock_gate gate (
        .clock(core_clk),
        .enable(table_write[bank]),
        .test_enable(scan_en),
        .gated_clock(clock)
      );

      pia_table_bank #(
        .N_SEG(N_SEG)
      ) coefficients (
        .clock(clock),
        .write(table_write[bank]),
        .write_segment(table_segment),
        .write_coefficients(table_coefficients),
        .c2_segment(bank == 2 ? rhop_c2_segment : first_c2_segment),
        .c1_segment(c1_segment),
        .c0_segment(c0_segment),
        .c2(c2_coefficients[16*bank +: 16]),
        .c1(c1_coefficients[16*bank +: 16]),
        .c0(c0_coefficients[16*bank +: 16])
      );
    end
  endgenerate

  // pair pipeline and accumulate
  pia_pair_pipe #(
    .N_SEG(N_SEG)
  ) pipe (
    .core_clk(core_clk),
    .reset(reset),
    .issue_valid(issue_valid),
    .issue_slot(issue_slot),
    .issue_set(issue_set),
    .issue_force(issue_force),
    .issue_buffer(issue_buffer),
    .issue_position(issue_position),
    .issue_index(issue_index),
    .record_position(record_position),
    .record_fprime(record_fprime),
    .home_valid(home_valid),
    .home_position(home_position),
    .home_index(home_index),
    .home_fprime(home_fprime),
    .rc2(rc2),
    .tab_shift(tab_shift),
    .rhop_c2_segment(rhop_c2_segment),
    .first_c2_segment(first_c2_segment),
    .c1_segment(c1_segment),
    .c0_segment(c0_segment),
    .c2_coefficients(c2_coefficients),
    .c1_coefficients(c1_coefficients),
    .c0_coefficients(c0_coefficients),
    .pair_valid(pair_valid),
    .pair_hit(pair_hit),
    .pair_slot(pair_slot),
    .pair_set(pair_set),
    .pair_buffer(pair_buffer),
    .pair_density(pair_density),
    .pair_force(pair_force)
  );

  pia_accumulate accumulate (
    .core_clk(core_clk),
    .reset(reset),
    .pair_valid(pair_valid),
    .pair_hit(pair_hit),
    .pair_slot(pair_slot),
    .pair_set(pair_set),
    .pair_buffer(pair_buffer),
    .pair_density(pair_density),
    .pair_force(pair_force),
    .home_sums(home_sums),
    .start_buffer(start_buffer),
    .start_sums(start_sums),
    .home_update(home_update),
    .home_update_sums(home_update_sums),
    .done(done),
    .done_buffer(done_buffer),
    .record_sums(record_sums)
  );

endmodule
