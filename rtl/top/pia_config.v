module pia_config (
    input core_clk,
    input rst_n,

    input parameter_write,
    input [7:0] parameter_select,
    input [23:0] parameter_value,
    input range_write,
    input [5:0] range_entry,
    input [20:0] range_value,
    input table_write,
    input [1:0] table_bank,
    input [4:0] table_segment,
    input [47:0] table_row,

    output reg [2:0] fp_shift,
    output reg [10:0] n_local,

    input [5:0] range_read_entry,
    output [20:0] range_read_value,

    output reg item_valid,
    output reg [175:0] item_data
);

    localparam SUBTYPE_TABLE = 4'd1;
    localparam SUBTYPE_CUTOFF = 4'd2;

    reg [23:0] rc2;
    reg [2:0] tab_shift;
    reg [20:0] range_table [0:63];

    // parameters
    wire write_rc2 = parameter_write && (parameter_select == 8'd0);
    wire write_tab_shift = parameter_write && (parameter_select == 8'd1);
    wire write_fp_shift = parameter_write && (parameter_select == 8'd2);
    wire write_n_local = parameter_write && (parameter_select == 8'd3);

    // an atom count above the memory size is taken as 1024
    wire [10:0] n_local_value = (parameter_value > 24'd1024) ? 11'd1024 : parameter_value[10:0];

    always @(posedge core_clk) begin
        if (!rst_n) begin
            rc2 <= 24'd0;
            tab_shift <= 3'd0;
            fp_shift <= 3'd0;
            n_local <= 11'd0;
        end else begin
            if (write_rc2) begin
                rc2 <= parameter_value;
            end
            if (write_tab_shift) begin
                tab_shift <= parameter_value[2:0];
            end
            if (write_fp_shift) begin
                fp_shift <= parameter_value[2:0];
            end
            if (write_n_local) begin
                n_local <= n_local_value;
            end
        end
    end

    // range table
    always @(posedge core_clk) begin
        if (range_write) begin
            range_table[range_entry] <= range_value;
        end
    end

    assign range_read_value = range_table[range_read_entry];

    // configuration items to the tiles
    wire [23:0] cutoff_rc2 = write_rc2 ? parameter_value : rc2;
    wire [2:0] cutoff_shift = write_tab_shift ? parameter_value[2:0] : tab_shift;
    wire send_table = table_write && (table_bank != 2'd3);
    wire send_cutoff = write_rc2 || write_tab_shift;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            item_valid <= 1'b0;
        end else begin
            item_valid <= send_table || send_cutoff;
        end
    end

    always @(posedge core_clk) begin
        if (send_table) begin
            item_data <= {SUBTYPE_TABLE, 2'b00, table_bank, 3'b000, table_segment, 112'd0, table_row};
        end else begin
            item_data <= {SUBTYPE_CUTOFF, 145'd0, cutoff_shift, cutoff_rc2};
        end
    end

endmodule
