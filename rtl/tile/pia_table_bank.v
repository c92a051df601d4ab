module pia_table_bank #(
  parameter N_SEG = 16
) (
  input  wire        clock,
  input  wire        write,
  input  wire [4:0]  write_segment,
  input  wire [47:0] write_coefficients,
  input  wire [4:0]  c2_segment,
  input  wire [4:0]  c1_segment,
  input  wire [4:0]  c0_segment,
  output reg  [15:0] c2,
  output reg  [15:0] c1,
  output reg  [15:0] c0
);

  wire [48*N_SEG-1:0] segments;

  // c0, c1, c2 of one segment
  genvar k;
  generate
    for (k = 0; k < N_SEG; k = k + 1) begin : segment
      localparam [4:0] NUMBER = k;
      reg [47:0] row;

      always @(posedge clock) begin
        if (write && write_segment == NUMBER)
          row <= write_coefficients;
      end

      assign segments[48*k +: 48] = row;
    end
  endgenerate

  // each coefficient is read in its own interpolation step
  integer i;
  always @(*) begin
    c2 = 16'd0;
    c1 = 16'd0;
    c0 = 16'd0;
    for (i = 0; i < N_SEG; i = i + 1) begin
      c2 = c2 | (segments[48*i +: 16] & {16{c2_segment == i[4:0]}});
      c1 = c1 | (segments[48*i+16 +: 16] & {16{c1_segment == i[4:0]}});
      c0 = c0 | (segments[48*i+32 +: 16] & {16{c0_segment == i[4:0]}});
    end
  end

endmodule
