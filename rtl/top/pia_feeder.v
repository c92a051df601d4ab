module pia_feeder #(
    parameter STAGES = 2,
    parameter WIDTH = 176
) (
    input core_clk,
    input rst_n,
    input in_valid,
    input [1:0] in_kind,
    input [WIDTH-1:0] in_data,
    output out_valid,
    output [1:0] out_kind,
    output [WIDTH-1:0] out_data
);

    reg valid_q [0:STAGES-1];
    reg [1:0] kind_q [0:STAGES-1];
    reg [WIDTH-1:0] data_q [0:STAGES-1];
    integer i;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            for (i = 0; i < STAGES; i = i + 1) begin
                valid_q[i] <= 1'b0;
            end
        end else begin
            valid_q[0] <= in_valid;
            for (i = 1; i < STAGES; i = i + 1) begin
                valid_q[i] <= valid_q[i-1];
            end
        end
    end

    always @(posedge core_clk) begin
        kind_q[0] <= in_kind;
        data_q[0] <= in_data;
        for (i = 1; i < STAGES; i = i + 1) begin
            kind_q[i] <= kind_q[i-1];
            data_q[i] <= data_q[i-1];
        end
    end

    assign out_valid = valid_q[STAGES-1];
    assign out_kind = kind_q[STAGES-1];
    assign out_data = data_q[STAGES-1];

endmodule
