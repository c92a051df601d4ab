`timescale 1ns/1ps

module pia_tile_tb;

  localparam int LINE_DEPTH = 4096;
  localparam int OUTPUT_DEPTH = 1024;
  localparam int RESET_CYCLES = 16;
  localparam int END_QUIET = 32;

  localparam logic [15:0] ACT_IDLE = 16'h0000;
  localparam logic [15:0] ACT_ITEM = 16'h0001;
  localparam logic [15:0] ACT_END = 16'h000f;

  // rho at the high limit and fx, fy, fz at both limits, all seen in records
  localparam logic [7:0] RECORD_SATURATIONS = 8'hfd;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic rec_in_valid = 1'b0;
  logic [1:0] rec_in_kind = '0;
  logic [175:0] rec_in_data = '0;
  logic rec_out_valid;
  logic [1:0] rec_out_kind;
  logic [175:0] rec_out_data;
  logic mesh_eb_out_valid;
  logic [127:0] mesh_eb_out_data;
  logic mesh_wb_out_valid;
  logic [127:0] mesh_wb_out_data;

  pia_tile dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rec_in_valid(rec_in_valid),
    .rec_in_kind(rec_in_kind),
    .rec_in_data(rec_in_data),
    .rec_out_valid(rec_out_valid),
    .rec_out_kind(rec_out_kind),
    .rec_out_data(rec_out_data),
    .mesh_eb_in_valid(1'b0),
    .mesh_eb_in_data(128'd0),
    .mesh_eb_out_valid(mesh_eb_out_valid),
    .mesh_eb_out_data(mesh_eb_out_data),
    .mesh_wb_in_valid(1'b0),
    .mesh_wb_in_data(128'd0),
    .mesh_wb_out_valid(mesh_wb_out_valid),
    .mesh_wb_out_data(mesh_wb_out_data),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // link input by cycle, expected link output in order
  logic [195:0] stimulus [LINE_DEPTH];
  logic [211:0] expected [OUTPUT_DEPTH];

  string test_name = "none";
  string case_dir = "tests/cases";
  real period_ns = 0.8888;
  int end_line = -1;
  int output_total = 0;
  bit failed = 0;
  bit passed = 0;
  int cycle = -1;

  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL %s (test %s, cycle %0d)", message, test_name, cycle);
    end
    failed = 1;
    $finish;
  endtask

  // clock

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // case files

  task automatic load_case();
    int handle;
    int last = -1;
    string in_path;
    string out_path;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      return;
    end
    void'($value$plusargs("cases=%s", case_dir));
    in_path = {case_dir, "/", test_name, ".in.hex"};
    out_path = {case_dir, "/", test_name, ".out.hex"};
    foreach (stimulus[i]) begin
      stimulus[i] = '1;
    end
    foreach (expected[i]) begin
      expected[i] = '1;
    end

    handle = $fopen(in_path, "r");
    if (handle == 0) begin
      fail({"cannot open ", in_path});
      return;
    end
    $fclose(handle);
    handle = $fopen(out_path, "r");
    if (handle == 0) begin
      fail({"cannot open ", out_path});
      return;
    end
    $fclose(handle);
    $readmemh(in_path, stimulus);
    $readmemh(out_path, expected);

    foreach (stimulus[i]) begin
      if (stimulus[i][195:180] == ACT_END) begin
        last = i;
        output_total = int'(stimulus[i][31:0]);
        break;
      end
    end
    if (last < 0) begin
      fail({in_path, " has no end line"});
    end else if (output_total > OUTPUT_DEPTH) begin
      fail("more expected items than the bench holds");
    end else begin
      $display("test %s period %0.4f ns, %0d lines, %0d items expected", test_name, period_ns, last, output_total);
      end_line = last;
    end
  endtask

  initial begin
    load_case();
  end

  // reset with noise on the link, then the stream

  int reset_edges = 0;
  int out_count = 0;
  int counts [4] = '{0, 0, 0, 0};
  logic [7:0] record_seen = '0;
  logic [7:0] result_seen = '0;
  logic [31:0] noise = 32'h2545f491;

  always @(posedge core_clk) begin
    if (!failed && !passed && end_line >= 0) begin
      if (reset_edges < RESET_CYCLES + 2) begin

        // the tile registers rst_n once, so its output is known from the third edge
        if (reset_edges >= 2 && rec_out_valid !== 1'b0) begin
          fail("rec_out_valid not low in reset");
        end
        noise = noise ^ (noise << 13);
        noise = noise ^ (noise >> 17);
        noise = noise ^ (noise << 5);
        rec_in_valid <= (reset_edges < RESET_CYCLES) && noise[3];
        rec_in_kind <= noise[9:8];
        rec_in_data <= {noise[31:16], {5{noise}}};
        rst_n <= reset_edges >= RESET_CYCLES;
        reset_edges++;
      end else begin
        check_output();
        drive_line();
      end
    end
  end

  task automatic check_output();
    logic [211:0] entry;
    if (cycle < 0) begin
      return;
    end

    if (rec_out_valid === 1'b1) begin
      if (out_count >= output_total) begin
        fail($sformatf("unexpected item kind %0d %h", rec_out_kind, rec_out_data));
        return;
      end
      entry = expected[out_count];
      if (int'(entry[211:196]) != cycle) begin
        fail($sformatf("item %0d left in cycle %0d, expected in cycle %0d", out_count, cycle, entry[211:196]));
      end else if (rec_out_kind !== entry[177:176] || rec_out_data !== entry[175:0]) begin
        fail($sformatf("item %0d: expected kind %0d %h, got kind %0d %h", out_count, entry[177:176],
                       entry[175:0], rec_out_kind, rec_out_data));
      end
      if (entry[177:176] < 2'd2) begin
        record_seen |= entry[187:180];
      end else begin
        result_seen |= entry[195:188];
      end
      counts[entry[177:176]]++;
      out_count++;
    end else if (rec_out_valid !== 1'b0) begin
      fail("rec_out_valid unknown");
    end

    // time-out of the next expected item
    if (out_count < output_total && int'(expected[out_count][211:196]) <= cycle) begin
      fail($sformatf("item %0d expected in cycle %0d did not leave", out_count, expected[out_count][211:196]));
    end
  endtask

  task automatic drive_line();
    logic [195:0] line;
    cycle++;
    if (cycle > end_line + END_QUIET || cycle >= LINE_DEPTH) begin
      finish_test();
      return;
    end
    line = (cycle < end_line) ? stimulus[cycle] : {ACT_IDLE, 180'd0};
    if (line[195:180] != ACT_IDLE && line[195:180] != ACT_ITEM) begin
      fail($sformatf("bad stimulus line %0d: %h", cycle, line));
    end
    rec_in_valid <= line[195:180] == ACT_ITEM;
    rec_in_kind <= line[177:176];
    rec_in_data <= line[175:0];
  endtask

  task automatic finish_test();
    $display("%0d density records, %0d force records, %0d home items, %0d configuration items checked",
             counts[0], counts[1], counts[2], counts[3]);
    $display("saturation flags seen: records %02h, home results %02h", record_seen, result_seen);
    if (out_count != output_total) begin
      fail($sformatf("%0d of %0d expected items left the tile", out_count, output_total));
    end else if ((record_seen & RECORD_SATURATIONS) != RECORD_SATURATIONS) begin
      fail($sformatf("records saturated only on flags %02h of %02h", record_seen, RECORD_SATURATIONS));
    end else begin
      passed = 1;
      $display("BENCH PASS");
    end
    $finish;
  endtask

endmodule
