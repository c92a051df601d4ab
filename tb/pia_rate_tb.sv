`timescale 1ns/1ps

module pia_rate_tb;

  localparam int POWER_ON_RESET = 20;
  localparam int STALL_LIMIT = 4000;
  localparam int SETUP_ATOMS = 256;
  localparam int MIX_ATOMS = 32;

  localparam logic [3:0] OP_WPOS = 4'd1;
  localparam logic [3:0] OP_ADDRHO = 4'd7;
  localparam logic [3:0] OP_ADDFORCE = 4'd8;
  localparam logic [3:0] OP_WFPRIME = 4'd9;
  localparam logic [3:0] OP_READ = 4'd10;
  localparam logic [3:0] OP_RPOS = 4'd11;
  localparam logic [3:0] OP_CLEAR = 4'd12;
  localparam logic [3:0] OP_FEVAL = 4'd14;
  localparam logic [3:0] OP_DONE = 4'd15;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic halo_in_valid = 1'b0;
  logic halo_in_ready;
  logic [127:0] halo_in_data = '0;
  logic halo_out_valid;
  logic halo_out_ready = 1'b0;
  logic [127:0] halo_out_data;
  logic mesh_eb_out_valid;
  logic [127:0] mesh_eb_out_data;
  logic mesh_wb_out_valid;
  logic [127:0] mesh_wb_out_data;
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
    .mesh_eb_in_valid(1'b0),
    .mesh_eb_in_data(128'd0),
    .mesh_eb_out_valid(mesh_eb_out_valid),
    .mesh_eb_out_data(mesh_eb_out_data),
    .mesh_wb_in_valid(1'b0),
    .mesh_wb_in_data(128'd0),
    .mesh_wb_out_valid(mesh_wb_out_valid),
    .mesh_wb_out_data(mesh_wb_out_data),
    .scan_en(1'b0),
    .scan_in(6'd0),
    .scan_out(scan_out)
  );

  string test_name = "none";
  int unsigned seed = 1;
  real period_ns = 0.8888;
  int max_cycles = 200000;
  int unsigned cycle = 0;
  bit failed = 0;

  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL %s (test %s, seed %0d, cycle %0d)", message, test_name, seed, cycle);
    end
    failed = 1;
    $finish;
  endtask

  // random source

  logic [31:0] random_state;

  function automatic logic [31:0] draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int below(input int limit);
    logic [31:0] value;
    value = draw();
    return int'(value % limit);
  endfunction

  // clock

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // reference state, updated in command order when a command is queued

  logic [63:0] position [1024];
  logic [15:0] fprime [1024];
  logic [23:0] rho [1024];
  logic [28:0] force_x [1024];
  logic [28:0] force_y [1024];
  logic [28:0] force_z [1024];

  function automatic logic [23:0] sat24_of(input logic [28:0] value);
    if (value[28:23] == 6'b000000 || value[28:23] == 6'b111111) begin
      return value[23:0];
    end
    return {value[28], {23{~value[28]}}};
  endfunction

  function automatic logic [28:0] add29(input logic [28:0] sum, input logic [23:0] value);
    logic [29:0] wide;
    wide = {sum[28], sum} + {{6{value[23]}}, value};
    if (wide[29] != wide[28]) begin
      return {wide[29], {28{~wide[29]}}};
    end
    return wide[28:0];
  endfunction

  function automatic logic [23:0] add24(input logic [23:0] sum, input logic [23:0] value);
    logic [24:0] wide;
    wide = {sum[23], sum} + {value[23], value};
    if (wide[24] != wide[23]) begin
      return {wide[24], {23{~wide[24]}}};
    end
    return wide[23:0];
  endfunction

  // queues between the sequence and the port driver

  logic [127:0] send_queue [$];
  logic [127:0] answer_queue [$];
  int sent = 0;
  int answered = 0;
  int accept_cycle [$];
  int answer_cycle [$];
  int last_progress = 0;

  task automatic send(input logic [127:0] flit, input bit answers, input logic [127:0] answer);
    send_queue.push_back(flit);
    if (answers) begin
      answer_queue.push_back(answer);
    end
  endtask

  task automatic write_position(input int index, input logic [63:0] word);
    position[index] = word;
    send({OP_WPOS, 50'd0, 10'(index), word}, 0, '0);
  endtask

  task automatic add_rho(input int index, input logic [23:0] value);
    rho[index] = add24(rho[index], value);
    send({OP_ADDRHO, 50'd0, 10'(index), 40'd0, value}, 0, '0);
  endtask

  task automatic add_force(input int index, input logic [23:0] x, input logic [23:0] y, input logic [23:0] z);
    force_x[index] = add29(force_x[index], x);
    force_y[index] = add29(force_y[index], y);
    force_z[index] = add29(force_z[index], z);
    send({OP_ADDFORCE, 18'd0, 10'(index), 24'd0, x, y, z}, 0, '0);
  endtask

  task automatic write_fprime(input int index, input logic [15:0] value);
    fprime[index] = value;
    send({OP_WFPRIME, 50'd0, 10'(index), 48'd0, value}, 0, '0);
  endtask

  task automatic read_force(input int index);
    send({OP_READ, 50'd0, 10'(index), 64'd0}, 1,
         {OP_READ, 2'b00, 10'(index), fprime[index], rho[index],
          sat24_of(force_x[index]), sat24_of(force_y[index]), sat24_of(force_z[index])});
  endtask

  task automatic read_position(input int index);
    send({OP_RPOS, 50'd0, 10'(index), 64'd0}, 1, {OP_RPOS, 50'd0, 10'(index), position[index]});
  endtask

  task automatic clear(input logic [7:0] tag);
    for (int i = 0; i < 1024; i++) begin
      fprime[i] = '0;
      rho[i] = '0;
      force_x[i] = '0;
      force_y[i] = '0;
      force_z[i] = '0;
    end
    send({OP_CLEAR, 116'd0, tag}, 1, {OP_DONE, 4'd0, OP_CLEAR, 108'd0, tag});
  endtask

  // n_local stays at its reset value of zero, so FEVAL writes nothing and answers at once
  task automatic evaluate(input logic [7:0] tag);
    send({OP_FEVAL, 116'd0, tag}, 1, {OP_DONE, 4'd0, OP_FEVAL, 108'd0, tag});
  endtask

  // port driver and answer monitor

  bit strict = 0;
  int gap_percent = 0;
  int stall_percent = 0;
  bit out_blocked = 0;
  bit presenting = 0;
  int gap_left = 0;
  int refused = 0;
  bit lenient = 0;

  int reset_request = 0;
  int reset_left = 0;
  int low_edges = 0;
  int high_edges = 0;
  bit in_reset = 0;

  bit out_hold = 0;
  logic [127:0] out_held_data = '0;
  int first_valid = -1;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!failed) begin

      // answers
      if (out_hold && (halo_out_valid !== 1'b1 || halo_out_data !== out_held_data)) begin
        fail("answer flit changed or withdrawn before it was taken");
      end
      if (halo_out_valid === 1'b1 && first_valid < 0) begin
        first_valid = int'(cycle);
      end
      if (halo_out_valid === 1'b1 && halo_out_ready) begin
        if (answer_queue.size() == 0) begin
          fail($sformatf("unexpected answer %h", halo_out_data));
        end else if (halo_out_data !== answer_queue[0]) begin
          fail($sformatf("answer %0d: expected %h, got %h", answered, answer_queue[0], halo_out_data));
        end
        void'(answer_queue.pop_front());
        answered++;
        answer_cycle.push_back(int'(cycle));
        last_progress = int'(cycle);
      end
      out_hold = (halo_out_valid === 1'b1) && !halo_out_ready;
      out_held_data = halo_out_data;

      // commands
      if (halo_in_valid && halo_in_ready === 1'b1) begin
        void'(send_queue.pop_front());
        sent++;
        accept_cycle.push_back(int'(cycle));
        presenting = 0;
        last_progress = int'(cycle);
      end else if (halo_in_valid && strict && !in_reset) begin
        refused++;
        if (!lenient) begin
          fail($sformatf("flit %h refused in a back-to-back block", halo_in_data));
        end
      end

      // reset sequence
      if (in_reset) begin
        if (!rst_n) begin
          if (low_edges == 0) begin
            $display("reset at cycle %0d with %0d flits to send and %0d answers due", cycle, send_queue.size(),
                     answer_queue.size());
            send_queue.delete();
            answer_queue.delete();
            presenting = 0;
            out_hold = 0;
          end else if (halo_in_ready !== 1'b0 || halo_out_valid !== 1'b0) begin
            fail("halo_in_ready or halo_out_valid high during reset");
          end
          low_edges++;
          reset_left--;
          if (reset_left <= 0) begin
            rst_n <= 1'b1;
          end
        end else begin
          high_edges++;
          if (high_edges <= 3 && (halo_in_ready !== 1'b0 || halo_out_valid !== 1'b0)) begin
            fail("halo_in_ready or halo_out_valid high before the array leaves reset");
          end
          if (high_edges == 4) begin
            if (halo_in_ready !== 1'b1) begin
              fail("halo_in_ready low in the first cycle after reset");
            end
            // the answer header is defined from reset: no opcode until the first answer
            if (halo_out_data[127:124] !== 4'd0) begin
              fail($sformatf("halo_out_data opcode %h after reset, 0 expected", halo_out_data[127:124]));
            end
            in_reset = 0;
          end
        end
      end else if (reset_request > 0) begin
        rst_n <= 1'b0;
        in_reset = 1;
        reset_left = reset_request;
        reset_request = 0;
        low_edges = 0;
        high_edges = 0;
      end

      // next offer, held until taken
      if (!presenting && send_queue.size() > 0) begin
        if (gap_left > 0) begin
          gap_left--;
        end else if (gap_percent > 0 && below(100) < gap_percent) begin
          gap_left = below(4);
        end else begin
          presenting = 1;
        end
      end
      halo_in_valid <= presenting;
      halo_in_data <= presenting ? send_queue[0] : 128'(draw());
      halo_out_ready <= !out_blocked && (below(100) >= stall_percent);

      // watchdog
      if (int'(cycle) > max_cycles) begin
        fail("watchdog: cycle limit reached");
      end
      if (int'(cycle) - last_progress > STALL_LIMIT) begin
        fail($sformatf("watchdog: no flit moved for %0d cycles (%0d to send, %0d answers due)",
                       STALL_LIMIT, send_queue.size(), answer_queue.size()));
      end
    end
  end

  // sequence helpers

  task automatic settle();
    while (send_queue.size() > 0 || answer_queue.size() > 0 || presenting || in_reset || reset_request > 0) begin
      @(posedge core_clk);
    end
    repeat (16) @(posedge core_clk);
  endtask

  task automatic reset_array(input int length);
    reset_request = length;
    while (reset_request > 0 || (in_reset && low_edges == 0)) begin
      @(posedge core_clk);
    end
  endtask

  task automatic setup_atoms(input int count);
    for (int i = 0; i < count; i++) begin
      write_position(i, {draw(), draw()});
      write_fprime(i, 16'(draw()));
      add_rho(i, 24'(draw()));
      add_force(i, 24'(draw()), 24'(draw()), 24'(draw()));
      if (below(4) == 0) begin
        add_force(i, 24'(draw()), 24'(draw()), 24'(draw()));
      end
    end
  endtask

  // kind 0 reads forces, 1 positions, 2 alternates and 3 mixes at random
  task automatic queue_reads(input int kind, input int count, input int atoms);
    for (int i = 0; i < count; i++) begin
      bit forces;
      int index;
      case (kind)
        0: forces = 1;
        1: forces = 0;
        2: forces = (i % 2 == 0);
        default: forces = below(2) == 0;
      endcase
      index = below(atoms);
      if (forces) begin
        read_force(index);
      end else begin
        read_position(index);
      end
    end
  endtask

  // a block is offered from an idle port, flit after flit, and must be taken one a cycle
  task automatic run_block(input string name, input int kind, input int count, input bit back_to_back);
    int first_sent;
    int first_answered;
    int first_refused;
    int start;
    settle();
    strict = back_to_back;
    first_sent = sent;
    first_answered = answered;
    first_refused = refused;
    queue_reads(kind, count, SETUP_ATOMS);
    while (send_queue.size() > 0) begin
      @(posedge core_clk);
    end
    strict = 0;
    settle();
    if (sent - first_sent != count || answered - first_answered != count) begin
      fail($sformatf("%s: %0d flits taken and %0d answers for %0d reads", name, sent - first_sent,
                     answered - first_answered, count));
    end
    start = accept_cycle[first_sent];
    $display("%s: %0d flits taken in %0d cycles, %0d cycles refused, last answer taken %0d cycles after the first flit",
             name, count, accept_cycle[sent - 1] - start + 1, refused - first_refused,
             answer_cycle[answered - 1] - start);
  endtask

  // the next command offered to an idle port, from acceptance to its answer at the pins
  task automatic measure_latency(input string name, input bit forces, input int index);
    int accepted;
    settle();
    first_valid = -1;
    if (forces) begin
      read_force(index);
    end else begin
      read_position(index);
    end
    settle();
    accepted = accept_cycle[sent - 1];
    $display("measured %s latency %0d cycles", name, first_valid - accepted);
  endtask

  // flits still taken once halo_out_ready stays low
  task automatic measure_held();
    int first_sent;
    int first_answered;
    settle();
    out_blocked = 1;
    repeat (4) @(posedge core_clk);
    first_sent = sent;
    first_answered = answered;
    queue_reads(3, 40, SETUP_ATOMS);
    repeat (200) @(posedge core_clk);
    $display("measured taken with halo_out_ready low: %0d flits, %0d answers taken", sent - first_sent,
             answered - first_answered);
    if (sent - first_sent >= 40 || answered != first_answered) begin
      fail("reads kept flowing with halo_out_ready low");
    end
    out_blocked = 0;
    settle();
  endtask

  // kind 0 ADDRHO, 1 ADDFORCE, 2 WFPRIME; bank spread or one bank
  task automatic measure_writes(input string name, input int kind, input bit one_bank, input int count);
    int first_sent;
    int start;
    settle();
    first_sent = sent;
    for (int i = 0; i < count; i++) begin
      int index;
      index = one_bank ? 4 * (i % 64) : i % SETUP_ATOMS;
      case (kind)
        0: add_rho(index, 24'(below(4096)));
        1: add_force(index, 24'(below(4096)), 24'(below(4096)), 24'(below(4096)));
        default: write_fprime(index, 16'(draw()));
      endcase
    end
    while (send_queue.size() > 0 || presenting) begin
      @(posedge core_clk);
    end
    start = accept_cycle[first_sent];
    $display("measured %s: %0d flits taken in %0d cycles", name, count, accept_cycle[sent - 1] - start + 1);
    queue_reads(0, 64, SETUP_ATOMS);
    settle();
  endtask

  // random commands over a few atoms, with long commands and gaps
  task automatic random_traffic(input int count);
    for (int i = 0; i < count; i++) begin
      int choice;
      int index;
      choice = below(100);
      index = below(MIX_ATOMS);
      if (choice < 25) begin
        read_force(index);
      end else if (choice < 50) begin
        read_position(index);
      end else if (choice < 60) begin
        write_position(index, {draw(), draw()});
      end else if (choice < 70) begin
        add_rho(index, 24'(draw()));
      end else if (choice < 80) begin
        add_force(index, 24'(draw()), 24'(draw()), 24'(draw()));
      end else if (choice < 88) begin
        write_fprime(index, 16'(draw()));
      end else if (choice < 90) begin
        evaluate(8'(i));
      end else if (choice < 98) begin
        add_rho(index, 24'(draw()));
        read_force(index);
        read_position(below(MIX_ATOMS));
        read_position(below(MIX_ATOMS));
      end else begin
        write_position(index, {draw(), draw()});
        read_position(index);
        read_force(below(MIX_ATOMS));
      end
    end
  endtask

  // tests

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    lenient = $test$plusargs("lenient");
    random_state = 32'h2545f491 ^ (seed * 32'h9e3779b9);
    $display("test %s seed %0d period %0.4f ns", test_name, seed, period_ns);

    reset_left = POWER_ON_RESET;
    in_reset = 1;
    while (in_reset) begin
      @(posedge core_clk);
    end
    last_progress = int'(cycle);

    if (test_name == "rate") begin
      clear(8'h11);
      setup_atoms(SETUP_ATOMS);
      settle();

      run_block("reads back to back", 0, 200, 1);
      run_block("positions back to back", 1, 200, 1);
      run_block("alternating back to back", 2, 64, 1);
      run_block("mixed back to back", 3, 200, 1);

      stall_percent = 30;
      run_block("reads with stalls", 0, 200, 0);
      run_block("positions with stalls", 1, 200, 0);
      run_block("alternating with stalls", 2, 64, 0);
      stall_percent = 70;
      run_block("mixed with stalls", 3, 200, 0);
      stall_percent = 0;

      measure_latency("READ", 1, 5);
      measure_latency("RPOS", 0, 6);
      measure_held();
      measure_writes("ADDRHO on four banks in turn", 0, 0, 200);
      measure_writes("ADDRHO on one bank", 0, 1, 200);
      measure_writes("ADDFORCE on four banks in turn", 1, 0, 200);
      measure_writes("ADDFORCE on one bank", 1, 1, 200);
      measure_writes("WFPRIME on four banks in turn", 2, 0, 200);
      measure_writes("WFPRIME on one bank", 2, 1, 200);
    end else if (test_name == "mix") begin
      clear(8'h21);
      setup_atoms(MIX_ATOMS);
      gap_percent = 20;
      stall_percent = 40;
      random_traffic(600);

      // reset in mid-traffic, while answers wait in the block
      while (send_queue.size() > 8) begin
        @(posedge core_clk);
      end
      stall_percent = 90;
      queue_reads(3, 12, MIX_ATOMS);
      repeat (8 + below(16)) @(posedge core_clk);
      reset_array(16 + below(8));
      clear(8'h22);
      setup_atoms(MIX_ATOMS);
      gap_percent = 0;
      stall_percent = 80;
      random_traffic(400);
      stall_percent = 10;
      random_traffic(400);
      settle();

      stall_percent = 0;
      strict = 1;
      queue_reads(3, 100, MIX_ATOMS);
      while (send_queue.size() > 0) begin
        @(posedge core_clk);
      end
      strict = 0;
      settle();
    end else begin
      fail("no such test, give +test=rate or +test=mix");
    end

    if (answer_queue.size() != 0 || send_queue.size() != 0) begin
      fail("flits left at the end");
    end
    if (refused > 0) begin
      fail($sformatf("%0d cycles with a flit refused in back-to-back blocks", refused));
    end
    $display("%0d flits taken, %0d answers checked, %0d cycles", sent, answered, cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
