module pia_fprime (
    input core_clk,
    input rst_n,
    input [2:0] fp_shift,

    input rho_valid,
    input [9:0] rho_index,
    input [23:0] rho_value,

    input row_write,
    input [4:0] row_segment,
    input [45:0] row_data,

    output table_request,
    output table_write,
    output [4:0] table_address,
    output [45:0] table_write_data,
    input [45:0] table_read_data,

    output reg fprime_valid,
    output reg [9:0] fprime_index,
    output reg [15:0] fprime_value
);

    // segment and offset
    wire [22:0] rho_clamped = rho_value[23] ? 23'd0 : rho_value[22:0];
    wire [22:0] rho_shifted = rho_clamped >> fp_shift;
    wire past_table = (rho_shifted[22:17] != 6'd0);
    wire [4:0] segment = past_table ? 5'd31 : rho_shifted[16:12];
    wire [11:0] offset = past_table ? 12'hfff : rho_shifted[11:0];

    assign table_request = rho_valid || row_write;
    assign table_write = row_write;
    assign table_address = row_write ? row_segment : segment;
    assign table_write_data = row_data;

    // carried beside the table read
    reg [2:0] read_valid;
    reg [9:0] read_index [0:2];
    reg [11:0] read_offset [0:2];
    integer i;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            read_valid <= 3'd0;
        end else begin
            read_valid <= {read_valid[1:0], rho_valid};
        end
    end

    always @(posedge core_clk) begin
        read_index[0] <= rho_index;
        read_offset[0] <= offset;
        for (i = 1; i < 3; i = i + 1) begin
            read_index[i] <= read_index[i-1];
            read_offset[i] <= read_offset[i-1];
        end
    end

    // p1 = c2 * u
    wire signed [15:0] table_c0 = table_read_data[45:30];
    wire signed [14:0] table_c1 = table_read_data[29:15];
    wire signed [14:0] table_c2 = table_read_data[14:0];
    wire signed [12:0] offset_2 = {1'b0, read_offset[2]};

    reg valid_1;
    reg [9:0] index_1;
    reg [11:0] offset_1;
    reg signed [15:0] c0_1;
    reg signed [14:0] c1_1;
    // the low product bits only decide the rounding
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [27:0] product_1;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge core_clk) begin
        index_1 <= read_index[2];
        offset_1 <= read_offset[2];
        c0_1 <= table_c0;
        c1_1 <= table_c1;
        product_1 <= table_c2 * offset_2;
    end

    // a1 = c1 + rnd12(p1)
    wire signed [15:0] rounded_1 = product_1[27:12] + {15'd0, product_1[11]};
    wire signed [16:0] sum_1 = {{2{c1_1[14]}}, c1_1} + {rounded_1[15], rounded_1};

    reg valid_2;
    reg [9:0] index_2;
    reg [11:0] offset_2_q;
    reg signed [15:0] c0_2;
    reg signed [16:0] a1_2;

    always @(posedge core_clk) begin
        index_2 <= index_1;
        offset_2_q <= offset_1;
        c0_2 <= c0_1;
        a1_2 <= sum_1;
    end

    // p2 = a1 * u
    wire signed [12:0] offset_3 = {1'b0, offset_2_q};

    reg valid_3;
    reg [9:0] index_3;
    reg signed [15:0] c0_3;
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [29:0] product_3;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge core_clk) begin
        index_3 <= index_2;
        c0_3 <= c0_2;
        product_3 <= a1_2 * offset_3;
    end

    // y = sat16(c0 + rnd12(p2))
    wire signed [17:0] rounded_3 = product_3[29:12] + {17'd0, product_3[11]};
    wire signed [18:0] sum_3 = {{3{c0_3[15]}}, c0_3} + {rounded_3[17], rounded_3};
    wire [15:0] result = (sum_3[18:15] == 4'b0000 || sum_3[18:15] == 4'b1111) ? sum_3[15:0] :
                         (sum_3[18] ? 16'h8000 : 16'h7fff);

    always @(posedge core_clk) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            fprime_valid <= 1'b0;
        end else begin
            valid_1 <= read_valid[2];
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            fprime_valid <= valid_3;
        end
    end

    always @(posedge core_clk) begin
        fprime_index <= index_3;
        fprime_value <= result;
    end

    // checks run once reset has been seen, because registers power up arbitrary
    reg checks_armed = 1'b0;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    // checks
    always @(posedge core_clk) begin
        if (rst_n && checks_armed) begin
            assert (!(rho_valid && row_write));
        end
    end

endmodule
