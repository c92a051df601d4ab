`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD = 0.8888;
  localparam integer RESET_CYCLES = 16;
  localparam integer MESH_FLUSH = 9;
  localparam integer RUN_CYCLES = 400;
  localparam integer EXCHANGE_CYCLE = 200;
  localparam [9:0] ATOM = 10'd517;
  localparam [63:0] WORD = 64'h1234_fedc_0042_8001;

  reg core_clk = 1'b0;
  reg rst_n = 1'b0;
  reg halo_in_valid = 1'b0;
  reg [127:0] halo_in_data = 128'd0;
  reg halo_out_ready = 1'b0;
  reg mesh_eb_in_valid = 1'b0;
  reg [127:0] mesh_eb_in_data = 128'd0;
  reg mesh_wb_in_valid = 1'b0;
  reg [127:0] mesh_wb_in_data = 128'd0;
  reg scan_en = 1'b0;
  reg [5:0] scan_in = 6'd0;

  wire halo_in_ready;
  wire halo_out_valid;
  wire [127:0] halo_out_data;
  wire mesh_eb_out_valid;
  wire [127:0] mesh_eb_out_data;
  wire mesh_wb_out_valid;
  wire [127:0] mesh_wb_out_data;
  wire [5:0] scan_out;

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

  always #(PERIOD / 2) core_clk = !core_clk;

  integer cycle = 0;
  integer errors = 0;
  integer checks = 0;
  integer answers = 0;
  integer sent = 0;
  reg [127:0] flits [0:1];

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // reset, then a WPOS and an RPOS of one atom
  initial begin
    flits[0] = {4'd1, 50'd0, ATOM, WORD};
    flits[1] = {4'd11, 50'd0, ATOM, 64'd0};
    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n = 1'b1;
    halo_out_ready = 1'b1;
    wait (cycle >= EXCHANGE_CYCLE);
    @(negedge core_clk);
    while (sent < 2) begin
      halo_in_valid = 1'b1;
      halo_in_data = flits[sent];
      @(posedge core_clk);
      if (halo_in_ready === 1'b1) begin
        sent = sent + 1;
      end
      @(negedge core_clk);
    end
    halo_in_valid = 1'b0;
    halo_in_data = 128'd0;
  end

  always @(posedge core_clk) begin
    if (rst_n && halo_out_valid === 1'b1 && halo_out_ready) begin
      answers = answers + 1;
      if (halo_out_data[127:124] !== 4'd11 || halo_out_data[73:64] !== ATOM || halo_out_data[63:0] !== WORD) begin
        $display("FOUR_STATE FAIL cycle %0d: RPOS answer %h", cycle, halo_out_data);
        errors = errors + 1;
      end
    end
  end

  // outputs settle after the rising edge, so they are judged at the falling one. halo_in_ready
  // and halo_out_valid are gated from the first edge that samples rst_n low, and the mesh
  // stages need nine edges of low valids to flush.
  always @(negedge core_clk) begin
    if (cycle >= 1) begin
      checks = checks + 1;
      if ((^{halo_in_ready, halo_out_valid}) === 1'bx) begin
        $display("FOUR_STATE FAIL cycle %0d: halo_in_ready %b halo_out_valid %b", cycle, halo_in_ready, halo_out_valid);
        errors = errors + 1;
      end
      if ((^scan_out) === 1'bx) begin
        $display("FOUR_STATE FAIL cycle %0d: scan_out %b", cycle, scan_out);
        errors = errors + 1;
      end
    end
    if (cycle >= MESH_FLUSH) begin
      if ((^{mesh_eb_out_valid, mesh_wb_out_valid}) === 1'bx) begin
        $display("FOUR_STATE FAIL cycle %0d: mesh_eb_out_valid %b mesh_wb_out_valid %b", cycle, mesh_eb_out_valid, mesh_wb_out_valid);
        errors = errors + 1;
      end
    end
    if (errors >= 10) begin
      $display("FOUR_STATE FAIL after %0d errors", errors);
      $finish;
    end
    if (cycle == RESET_CYCLES + RUN_CYCLES) begin
      if (sent != 2 || answers != 1) begin
        $display("FOUR_STATE FAIL halo exchange: %0d flits sent, %0d answers", sent, answers);
        errors = errors + 1;
      end
      $display("four_state: %0d cycles checked, %0d after reset, %0d flits sent, %0d answers", checks,
        cycle - RESET_CYCLES, sent, answers);
      if (errors == 0) begin
        $display("FOUR_STATE PASS");
      end
      $finish;
    end
  end

endmodule
