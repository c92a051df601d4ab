module pia_table_bank #(
  parameter N_SEG = 16
) (
  input  wire        clock,
  input  wire        write,
  input  wire [4:0]  write_segment,
  input  wire [47:0] write_coefficients,
  input  wire [4:0]  read_segment,
  output reg  [47:0] read_coefficients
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

  integer i;
  always @(*) begin
    read_coefficients = 48'd0;
    for (i = 0; i < N_SEG; i = i + 1) begin
      read_coefficients = read_coefficients | (segments[48*i +: 48] & {48{read_segment == i[4:0]}});
    end
  end

endmodule
