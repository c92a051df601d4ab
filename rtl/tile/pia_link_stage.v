module pia_link_stage #(
  parameter N_SEG = 16
) (
  input  wire         core_clk,
  input  wire         reset,

  input  wire         rec_in_valid,
  input  wire [1:0]   rec_in_kind,
  input  wire [175:0] rec_in_data,
  output reg          rec_out_valid,
  output reg  [1:0]   rec_out_kind,
  output reg  [175:0] rec_out_data,

  output wire         issue_valid,
  output wire [1:0]   issue_slot,
  output wire         issue_set,
  output wire         issue_force,
  output wire [1:0]   issue_buffer,
  output wire [47:0]  issue_position,
  output wire [9:0]   issue_index,
  output wire [143:0] record_position,
  output wire [47:0]  record_fprime,

  input  wire [1:0]   start_buffer,
  output wire [95:0]  start_sums,
  input  wire         done,
  input  wire [1:0]   done_buffer,
  input  wire [95:0]  done_sums,

  output wire         home_load,
  output wire         home_load_set,
  output wire [1:0]   home_load_slot,
  output wire         home_load_empty,
  output wire [47:0]  home_load_position,
  output wire [9:0]   home_load_index,
  output wire [15:0]  home_load_fprime,
  input  wire [7:0]   home_valid,
  input  wire [383:0] home_position,
  input  wire [79:0]  home_index,
  input  wire [127:0] home_fprime,
  input  wire [767:0] home_sums,

  output wire [2:0]   table_write,
  output wire [4:0]   table_segment,
  output wire [47:0]  table_coefficients,
  output reg  [23:0]  rc2,
  output reg  [2:0]   tab_shift
);

  localparam [4:0] SEG_LIMIT = N_SEG[4:0];

  // input register
  reg         in_valid;
  reg [1:0]   in_kind;
  reg [175:0] in_data;

  always @(posedge core_clk) begin
    if (reset)
      in_valid <= 1'b0;
    else
      in_valid <= rec_in_valid;
  end

  always @(posedge core_clk) begin
    in_kind <= rec_in_kind;
    in_data <= rec_in_data;
  end

  // item decode
  wire       in_record = in_valid && !in_kind[1];
  wire       in_home = in_valid && in_kind == 2'd2;
  wire       in_config = in_valid && in_kind == 2'd3;
  wire       in_load = in_home && !in_data[125];
  wire [4:0] load_address = in_data[76:72];
  wire       load_here = in_load && load_address[4:2] == 3'd0;
  wire [3:0] subtype = in_data[175:172];

  // record buffer
  // A record stays 25 cycles and records come at most every 8, so three
  // entries are enough. Each pair carries its entry number down the pipe.
  reg [175:0] buffer_data [0:2];
  reg         buffer_force [0:2];
  reg [1:0]   write_buffer;

  always @(posedge core_clk) begin
    if (reset)
      write_buffer <= 2'd0;
    else if (in_record)
      write_buffer <= write_buffer == 2'd2 ? 2'd0 : write_buffer + 2'd1;
  end

  always @(posedge core_clk) begin
    if (in_record) begin
      buffer_data[write_buffer] <= in_data;
      buffer_force[write_buffer] <= in_kind[0];
    end
  end

  // pair issue, slot 0 straight from the input register
  reg [2:0] issue_step;
  reg [1:0] issue_current;

  always @(posedge core_clk) begin
    if (reset)
      issue_step <= 3'd0;
    else if (in_record)
      issue_step <= 3'd1;
    else if (issue_step != 3'd0)
      issue_step <= issue_step + 3'd1;
  end

  always @(posedge core_clk) begin
    if (in_record)
      issue_current <= write_buffer;
  end

  wire         issue_later = issue_step != 3'd0 && !issue_step[0];
  wire [175:0] current_data = buffer_data[issue_current];
  /* verilator lint_off UNUSEDSIGNAL */
  wire [175:0] issue_data = in_record ? in_data : current_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign issue_valid = in_record || issue_later;
  assign issue_slot = in_record ? 2'd0 : issue_step[2:1];
  assign issue_buffer = in_record ? write_buffer : issue_current;
  assign issue_force = in_record ? in_kind[0] : buffer_force[issue_current];
  assign issue_set = issue_data[126];
  assign issue_position = issue_data[175:128];
  assign issue_index = issue_data[121:112];

  // buffered positions and fprime, read again late in the pipe
  assign record_position = {buffer_data[2][175:128], buffer_data[1][175:128], buffer_data[0][175:128]};
  assign record_fprime = {buffer_data[2][111:96], buffer_data[1][111:96], buffer_data[0][111:96]};

  // record sums in and out
  /* verilator lint_off UNUSEDSIGNAL */
  wire [175:0] start_data = buffer_data[start_buffer];
  wire [175:0] done_data = buffer_data[done_buffer];
  /* verilator lint_on UNUSEDSIGNAL */

  assign start_sums = start_data[95:0];

  // home exchange
  wire [2:0] load_target = {in_data[77], in_data[73:72]};

  assign home_load = load_here;
  assign home_load_set = in_data[77];
  assign home_load_slot = in_data[73:72];
  assign home_load_empty = in_data[78];
  assign home_load_position = in_data[175:128];
  assign home_load_index = in_data[121:112];
  assign home_load_fprime = in_data[111:96];

  wire         result_valid = home_valid[load_target];
  wire [47:0]  result_position = home_position[48*load_target +: 48];
  wire [9:0]   result_index = home_index[10*load_target +: 10];
  wire [15:0]  result_fprime = home_fprime[16*load_target +: 16];
  wire [95:0]  result_sums = home_sums[96*load_target +: 96];
  wire [175:0] result_data = {result_position, 6'b001000, result_index, result_fprime, result_sums};

  // forwarding
  wire [4:0]   next_address = load_address - 5'd4;
  wire [175:0] passed_load = {in_data[175:77], next_address, in_data[71:0]};
  wire         forward_valid = load_here ? result_valid : in_home || in_config;
  wire [175:0] forward_data = load_here ? result_data : in_load ? passed_load : in_data;

  // output register
  always @(posedge core_clk) begin
    if (reset)
      rec_out_valid <= 1'b0;
    else
      rec_out_valid <= done || forward_valid;
  end

  always @(posedge core_clk) begin
    if (done) begin
      rec_out_kind <= {1'b0, buffer_force[done_buffer]};
      rec_out_data <= {done_data[175:96], done_sums};
    end else begin
      rec_out_kind <= in_kind;
      rec_out_data <= forward_data;
    end
  end

  // configuration
  wire table_item = in_config && subtype == 4'd1 && in_data[164:160] < SEG_LIMIT;

  assign table_write[0] = table_item && in_data[169:168] == 2'd0;
  assign table_write[1] = table_item && in_data[169:168] == 2'd1;
  assign table_write[2] = table_item && in_data[169:168] == 2'd2;
  assign table_segment = in_data[164:160];
  assign table_coefficients = in_data[47:0];

  always @(posedge core_clk) begin
    if (reset) begin
      rc2 <= 24'd0;
      tab_shift <= 3'd0;
    end else if (in_config && subtype == 4'd2) begin
      rc2 <= in_data[23:0];
      tab_shift <= in_data[26:24];
    end
  end

`ifndef SYNTHESIS
  // checks
  reg [4:0] busy_even;
  reg [4:0] busy_odd;
  reg [2:0] record_gap;

  always @(posedge core_clk) begin
    if (reset)
      busy_even <= 5'd0;
    else if (in_record && !issue_set)
      busy_even <= 5'd23;
    else if (busy_even != 5'd0)
      busy_even <= busy_even - 5'd1;
  end

  always @(posedge core_clk) begin
    if (reset)
      busy_odd <= 5'd0;
    else if (in_record && issue_set)
      busy_odd <= 5'd23;
    else if (busy_odd != 5'd0)
      busy_odd <= busy_odd - 5'd1;
  end

  always @(posedge core_clk) begin
    if (reset)
      record_gap <= 3'd7;
    else if (in_record)
      record_gap <= 3'd0;
    else if (record_gap != 3'd7)
      record_gap <= record_gap + 3'd1;
  end

  // checks run once reset has been seen, because registers power up arbitrary
  reg checks_armed = 1'b0;

  always @(posedge core_clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  always @(posedge core_clk) begin
    if (!reset && checks_armed && load_here) begin
      assert ((home_load_set ? busy_odd : busy_even) == 5'd0)
        else $error("pia_tile: exchange into set %0d while its pairs are outstanding", home_load_set);
    end
    if (!reset && checks_armed && done) begin
      assert (!forward_valid)
        else $error("pia_tile: record and forwarded item meet at the link output");
    end
    if (!reset && checks_armed && in_record) begin
      assert (record_gap == 3'd7)
        else $error("pia_tile: atom records less than 8 cycles apart");
    end
  end
`endif

endmodule
