`timescale 1ns/1ps

module pia_tb;

  localparam int STIMULUS_DEPTH = 32768;
  localparam int ANSWER_DEPTH = 16384;
  localparam int MESH_LATENCY = 9;
  localparam int POWER_ON_RESET = 20;
  localparam int STALL_LIMIT = 40000;
  localparam int END_QUIET = 64;

  localparam logic [15:0] ACT_FLIT = 16'h0000;
  localparam logic [15:0] ACT_IDLE = 16'h0001;
  localparam logic [15:0] ACT_WAIT = 16'h0002;
  localparam logic [15:0] ACT_RESET = 16'h0003;
  localparam logic [15:0] ACT_RESUME = 16'h0004;
  localparam logic [15:0] ACT_TIME = 16'h0005;
  localparam logic [15:0] ACT_FIGURE = 16'h0006;
  localparam logic [15:0] ACT_MODE = 16'h0007;
  localparam logic [15:0] ACT_FLIT_NOW = 16'h0008;
  localparam logic [15:0] ACT_END = 16'h000f;

  localparam int RESET_NONE = 0;
  localparam int RESET_ARMED = 1;
  localparam int RESET_DELAY = 2;
  localparam int RESET_LOW = 3;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic halo_in_valid = 1'b0;
  logic halo_in_ready;
  logic [127:0] halo_in_data = '0;
  logic halo_out_valid;
  logic halo_out_ready = 1'b0;
  logic [127:0] halo_out_data;
  logic mesh_eb_in_valid = 1'b0;
  logic [127:0] mesh_eb_in_data = '0;
  logic mesh_eb_out_valid;
  logic [127:0] mesh_eb_out_data;
  logic mesh_wb_in_valid = 1'b0;
  logic [127:0] mesh_wb_in_data = '0;
  logic mesh_wb_out_valid;
  logic [127:0] mesh_wb_out_data;
  logic scan_en = 1'b0;
  logic [5:0] scan_in = '0;
  logic [5:0] scan_out;

  pia_top dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .halo_in_valid(halo_in_valid),
    .halo_in_ready(halo_in_ready),
    .halo_in_data(halo_in_data),
    .halo_out_valid(halo_out_valid),
    .halo_out_ready(halo_out_ready),
    .halo_out_data(halo_out_data),
    .mesh_eb_in_valid(mesh_eb_in_valid),
    .mesh_eb_in_data(mesh_eb_in_data),
    .mesh_eb_out_valid(mesh_eb_out_valid),
    .mesh_eb_out_data(mesh_eb_out_data),
    .mesh_wb_in_valid(mesh_wb_in_valid),
    .mesh_wb_in_data(mesh_wb_in_data),
    .mesh_wb_out_valid(mesh_wb_out_valid),
    .mesh_wb_out_data(mesh_wb_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [143:0] stimulus [STIMULUS_DEPTH];
  logic [127:0] expected [ANSWER_DEPTH];

  string test_name = "none";
  string case_dir = "tests/cases";
  int unsigned seed = 1;
  real period_ns = 0.8888;
  int max_cycles = 400000;
  int max_errors = 1;
  int errors = 0;
  int answer_total = -1;
  bit running = 0;
  bit failed = 0;
  bit passed = 0;
  int unsigned cycle = 0;
  int last_progress = 0;

  // random sources

  logic [31:0] gap_state;
  logic [31:0] stall_state;
  logic [31:0] mesh_state;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL %s (test %s, seed %0d, cycle %0d)", message, test_name, seed, cycle);
    end
    failed = 1;
    $finish;
  endtask

  // clock

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // stimulus files

  initial begin
    int handle;
    string in_path;
    string out_path;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("max_errors=%d", max_errors));
    gap_state = 32'h9e3779b9 ^ seed;
    stall_state = 32'h85ebca6b ^ (seed * 3);
    mesh_state = 32'hc2b2ae35 ^ (seed * 7);

    in_path = {case_dir, "/", test_name, ".in.hex"};
    out_path = {case_dir, "/", test_name, ".out.hex"};
    handle = $fopen(in_path, "r");
    if (handle == 0) begin
      fail({"cannot open ", in_path});
    end
    $fclose(handle);
    handle = $fopen(out_path, "r");
    if (handle == 0) begin
      fail({"cannot open ", out_path});
    end
    $fclose(handle);

    for (int i = 0; i < STIMULUS_DEPTH; i++) begin
      stimulus[i] = '1;
    end
    $readmemh(in_path, stimulus);
    $readmemh(out_path, expected);

    for (int i = 0; i < STIMULUS_DEPTH; i++) begin
      if (stimulus[i][143:128] == ACT_END) begin
        answer_total = int'(stimulus[i][31:0]);
        break;
      end
    end
    if (answer_total < 0) begin
      fail({in_path, " has no end line"});
    end
    if (answer_total > ANSWER_DEPTH) begin
      fail("more answers than the bench holds");
    end
    $display("test %s seed %0d period %0.4f ns, %0d answers expected", test_name, seed, period_ns, answer_total);
    running = 1;
  end

  // command driver

  int line = 0;
  int resume_line = -1;
  bit presenting = 0;
  bit gap_drawn = 0;
  int gap_left = 0;
  bit idle_started = 0;
  int idle_left = 0;
  bit end_started = 0;
  int end_left = 0;
  int gap_percent = 0;
  int stall_percent = 0;
  bit drive_valid = 0;
  logic [127:0] drive_data = '0;

  int reset_phase = RESET_LOW;
  int reset_delay = 0;
  int reset_length = 0;
  int reset_left = POWER_ON_RESET;
  int segment_taken = 0;
  int resets_done = 0;

  bit time_armed = 0;
  int time_slot = 0;
  longint pair_slots [4] = '{0, 0, 0, 0};
  int done_index [4] = '{-1, -1, -1, -1};
  int start_cycle [4] = '{0, 0, 0, 0};
  int stop_cycle [4] = '{0, 0, 0, 0};

  int out_count = 0;
  int out_base = 0;
  bit unchecked = 0;
  int discarded = 0;

  task automatic report_figure;
    longint rate [2];
    longint span;
    for (int kind = 0; kind < 2; kind++) begin
      for (int slot = 2 * kind; slot < 2 * kind + 2; slot++) begin
        if (done_index[slot] < 0 || stop_cycle[slot] <= start_cycle[slot]) begin
          fail($sformatf("pass in timing slot %0d was not measured", slot));
          return;
        end
        $display("pass kind %0d slot %0d: %0d pair slots in %0d cycles", kind, slot,
                 pair_slots[slot], longint'(stop_cycle[slot]) - longint'(start_cycle[slot]));
      end
      span = longint'(stop_cycle[2 * kind + 1]) - longint'(start_cycle[2 * kind + 1])
           - longint'(stop_cycle[2 * kind]) + longint'(start_cycle[2 * kind]);
      if (span <= 0) begin
        fail("longer pass did not take longer");
        return;
      end
      rate[kind] = 1000 * (pair_slots[2 * kind + 1] - pair_slots[2 * kind]) / span;
      $display("pass kind %0d: %0d pairs per 1000 cycles", kind, rate[kind]);
    end
    $display("FIGURE pairs_per_kcycle %0d", (rate[0] < rate[1]) ? rate[0] : rate[1]);
  endtask

  function automatic int draw_gap();
    gap_state = xorshift(gap_state);
    if (gap_state % 100 >= gap_percent) begin
      return 0;
    end
    gap_state = xorshift(gap_state);
    return 1 + int'(gap_state % 6);
  endfunction

  // walks the stimulus until the driver has to wait for a clock edge
  task automatic step_stream();
    logic [15:0] code;
    logic [127:0] payload;
    bit blocked;

    blocked = 0;
    while (!blocked && !failed && !passed) begin
      if (presenting) begin
        blocked = 1;
        continue;
      end
      code = stimulus[line][143:128];
      payload = stimulus[line][127:0];
      case (code)
        ACT_FLIT, ACT_FLIT_NOW: begin
          if (!gap_drawn) begin
            gap_left = (code == ACT_FLIT) ? draw_gap() : 0;
            gap_drawn = 1;
          end
          if (gap_left > 0) begin
            gap_left--;
            drive_valid = 0;
          end else begin
            drive_valid = 1;
            drive_data = payload;
            presenting = 1;
            gap_drawn = 0;
          end
          blocked = 1;
        end
        ACT_IDLE: begin
          if (!idle_started) begin
            idle_left = int'(payload[31:0]);
            idle_started = 1;
          end
          if (idle_left > 0) begin
            idle_left--;
            drive_valid = 0;
            blocked = 1;
          end else begin
            idle_started = 0;
            line++;
          end
        end
        ACT_WAIT: begin
          if (out_count >= int'(payload[31:0]) && !unchecked) begin
            line++;
          end else begin
            drive_valid = 0;
            blocked = 1;
          end
        end
        ACT_MODE: begin
          gap_percent = int'(payload[7:0]);
          stall_percent = int'(payload[15:8]);
          line++;
        end
        ACT_TIME: begin
          time_slot = int'(payload[7:0]);
          pair_slots[time_slot] = longint'(payload[63:32]);
          done_index[time_slot] = int'(payload[95:64]);
          time_armed = 1;
          line++;
        end
        ACT_FIGURE: begin
          report_figure();
          line++;
        end
        ACT_RESET: begin
          if (out_count < int'(payload[95:64]) || unchecked) begin
            drive_valid = 0;
            blocked = 1;
          end else begin
            reset_delay = int'(payload[31:0]);
            reset_length = int'(payload[63:32]);
            out_base = int'(payload[95:64]);
            resume_line = line + 1;
            while (resume_line < STIMULUS_DEPTH && stimulus[resume_line][143:128] != ACT_RESUME) begin
              resume_line++;
            end
            if (resume_line >= STIMULUS_DEPTH) begin
              fail("reset segment has no resume line");
            end
            if (reset_length < 16) begin
              fail("reset shorter than 16 cycles in the stimulus");
            end
            segment_taken = 0;
            unchecked = 1;
            reset_phase = RESET_ARMED;
            line++;
          end
        end
        ACT_RESUME: begin
          // every flit of the segment was taken before the reset fired
          drive_valid = 0;
          blocked = 1;
        end
        ACT_END: begin
          if (out_count < answer_total || reset_phase != RESET_NONE) begin
            drive_valid = 0;
            blocked = 1;
          end else if (!end_started) begin
            end_started = 1;
            end_left = END_QUIET;
            blocked = 1;
          end else if (end_left > 0) begin
            end_left--;
            blocked = 1;
          end else begin
            $display("%0d resets, %0d answers checked, %0d cycles", resets_done, out_count, cycle);
            if (errors > 0) begin
              fail($sformatf("%0d answers differ", errors));
            end else if (!failed) begin
              passed = 1;
              $display("BENCH PASS");
            end
            $finish;
            blocked = 1;
          end
        end
        default: begin
          fail($sformatf("bad stimulus line %0d: %h", line, stimulus[line]));
          blocked = 1;
        end
      endcase
    end
  endtask

  always @(posedge core_clk) begin
    if (running && !failed && !passed) begin

      // handshake at this edge
      if (halo_in_valid && halo_in_ready && presenting && reset_phase != RESET_LOW) begin
        presenting = 0;
        drive_valid = 0;
        line++;
        last_progress = cycle;
        if (time_armed) begin
          start_cycle[time_slot] = cycle;
          time_armed = 0;
        end
        if (reset_phase == RESET_ARMED || reset_phase == RESET_DELAY) begin
          segment_taken++;
        end
      end

      if (reset_phase == RESET_ARMED && segment_taken > 0) begin
        reset_phase = RESET_DELAY;
      end

      if (reset_phase != RESET_LOW) begin
        step_stream();
      end

      // reset sequence
      if (reset_phase == RESET_DELAY) begin
        if (!presenting && line == resume_line) begin
          fail("every flit of the reset segment was taken before the reset");
        end
        if (reset_delay > 0) begin
          reset_delay--;
        end else if (drive_valid) begin
          rst_n <= 1'b0;
          reset_phase = RESET_LOW;
          reset_left = reset_length;
        end
      end else if (reset_phase == RESET_LOW) begin
        reset_left--;
        if (reset_left <= 0) begin
          line = resume_line + 1;
          presenting = 0;
          gap_drawn = 1;
          gap_left = 0;
          idle_started = 0;
          time_armed = 0;
          reset_phase = RESET_NONE;
          step_stream();
          rst_n <= 1'b1;
          last_progress = cycle;
        end
      end

      halo_in_valid <= drive_valid;
      halo_in_data <= drive_data;
    end
  end

  // answer monitor and reset checks

  int low_edges = 0;
  int high_edges = 0;
  bit out_hold = 0;
  logic [127:0] out_held_data = '0;

  always @(posedge core_clk) begin
    if (running && !failed && !passed) begin

      if (!rst_n) begin
        if (low_edges > 0 && halo_in_ready !== 1'b0) begin
          fail("halo_in_ready is not low during reset");
        end
        if (low_edges > 0 && halo_out_valid !== 1'b0) begin
          fail("halo_out_valid is not low during reset");
        end
        if (low_edges == 0 && unchecked) begin
          discarded = discarded + ((halo_out_valid && halo_out_ready) ? 1 : 0);
          unchecked = 0;
          out_count = out_base;
          $display("reset at cycle %0d, %0d segment flits taken before it, %0d answers ignored",
                   cycle, segment_taken, discarded);
          discarded = 0;
        end
        low_edges++;
        high_edges = 0;
        out_hold = 0;
      end else begin
        if (low_edges > 0) begin
          high_edges++;
          if (high_edges <= 3) begin
            if (halo_in_ready !== 1'b0) begin
              fail($sformatf("halo_in_ready high %0d edges after reset release, before the array leaves reset", high_edges));
            end
            if (halo_out_valid !== 1'b0) begin
              fail("halo_out_valid high before the array leaves reset");
            end
          end else if (high_edges == 4) begin
            if (halo_in_ready !== 1'b1) begin
              fail("halo_in_ready not high in the first cycle after the array leaves reset");
            end
            if (!halo_in_valid) begin
              fail("no flit offered in the first cycle after reset");
            end
            resets_done++;
            low_edges = 0;
            high_edges = 0;
          end
        end

        // answers
        if (low_edges == 0 && out_hold) begin
          if (halo_out_valid !== 1'b1 || halo_out_data !== out_held_data) begin
            fail("answer flit changed or withdrawn before it was taken");
          end
        end
        if (low_edges == 0 && halo_out_valid === 1'b1 && halo_out_ready) begin
          last_progress = cycle;
          if (unchecked) begin
            discarded++;
          end else if (out_count >= answer_total) begin
            fail($sformatf("unexpected answer %h after the last expected one", halo_out_data));
          end else if (halo_out_data !== expected[out_count] && errors + 1 < max_errors) begin
            $display("BENCH FAIL answer %0d: expected %h, got %h", out_count, expected[out_count], halo_out_data);
            errors++;
            out_count++;
          end else if (halo_out_data !== expected[out_count]) begin
            fail($sformatf("answer %0d: expected %h, got %h", out_count, expected[out_count], halo_out_data));
          end else begin
            for (int slot = 0; slot < 4; slot++) begin
              if (done_index[slot] == out_count) begin
                stop_cycle[slot] = cycle;
              end
            end
            out_count++;
          end
        end
        out_hold = (low_edges == 0) && (halo_out_valid === 1'b1) && !halo_out_ready;
        out_held_data = halo_out_data;
      end

      stall_state = xorshift(stall_state);
      halo_out_ready <= (stall_state % 100) >= stall_percent;

      // watchdog
      if (cycle > max_cycles) begin
        fail("watchdog: cycle limit reached");
      end
      if (int'(cycle) - last_progress > STALL_LIMIT) begin
        fail($sformatf("watchdog: no flit moved for %0d cycles", STALL_LIMIT));
      end
    end
  end

  // mesh channel

  logic eb_valid_sent [16];
  logic [127:0] eb_data_sent [16];
  logic wb_valid_sent [16];
  logic [127:0] wb_data_sent [16];

  always @(posedge core_clk) begin
    int now;
    int back;
    logic [127:0] word;
    if (running && !failed && !passed) begin
      now = int'(cycle % 16);
      back = int'((cycle + 16 - MESH_LATENCY) % 16);
      eb_valid_sent[now] = mesh_eb_in_valid;
      eb_data_sent[now] = mesh_eb_in_data;
      wb_valid_sent[now] = mesh_wb_in_valid;
      wb_data_sent[now] = mesh_wb_in_data;
      if (cycle >= MESH_LATENCY) begin
        if (mesh_eb_out_valid !== eb_valid_sent[back]) begin
          fail("eastbound mesh valid differs from the input nine cycles earlier");
        end else if (eb_valid_sent[back] && mesh_eb_out_data !== eb_data_sent[back]) begin
          fail($sformatf("eastbound mesh data: expected %h, got %h", eb_data_sent[back], mesh_eb_out_data));
        end
        if (mesh_wb_out_valid !== wb_valid_sent[back]) begin
          fail("westbound mesh valid differs from the input nine cycles earlier");
        end else if (wb_valid_sent[back] && mesh_wb_out_data !== wb_data_sent[back]) begin
          fail($sformatf("westbound mesh data: expected %h, got %h", wb_data_sent[back], mesh_wb_out_data));
        end
      end

      for (int part = 0; part < 4; part++) begin
        mesh_state = xorshift(mesh_state);
        word[32 * part +: 32] = mesh_state;
      end
      mesh_state = xorshift(mesh_state);
      mesh_eb_in_valid <= mesh_state[7];
      mesh_eb_in_data <= word;
      for (int part = 0; part < 4; part++) begin
        mesh_state = xorshift(mesh_state);
        word[32 * part +: 32] = mesh_state;
      end
      mesh_state = xorshift(mesh_state);
      mesh_wb_in_valid <= mesh_state[11];
      mesh_wb_in_data <= word;
    end
  end

endmodule
