module pia_sequencer #(
    parameter ANSWER_DEPTH = 7
) (
    input core_clk,
    input rst_n,

    input command_valid,
    // bits that a command does not name are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input [127:0] command_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output command_pop,
    output answer_reserve,
    input answer_credit,
    input [2:0] answer_slot,
    output answer_push,
    output [2:0] answer_entry,
    output [127:0] answer_data,
    output position_answer_push,
    output [2:0] position_answer_entry,
    output [127:0] position_answer,

    output parameter_write,
    output [7:0] parameter_select,
    output [23:0] parameter_value,
    output range_write,
    output [5:0] range_entry,
    output [20:0] range_value,
    output table_write,
    output [1:0] table_bank,
    output [4:0] table_segment,
    output [47:0] table_row,
    input [10:0] n_local,

    output row_write,
    output [4:0] row_segment,
    output [45:0] row_data,

    output [3:0] position_request,
    output position_write,
    output [7:0] position_address,
    output [63:0] position_write_data,
    input [255:0] position_read_data,

    output reg op_valid,
    output reg [2:0] op_type,
    output reg [9:0] op_index,
    output reg [95:0] op_value,
    input op_ready,
    input collector_idle,
    input pass_done,
    input collector_answer_valid,
    input [9:0] collector_answer_index,
    input [126:0] collector_answer_word,

    output pass_start,
    output pass_force,
    output pass_active
);

    localparam OP_WPOS = 4'd1;
    localparam OP_WTAB = 4'd2;
    localparam OP_WFTAB = 4'd3;
    localparam OP_WPARAM = 4'd4;
    localparam OP_WRANGE = 4'd5;
    localparam OP_ADDRHO = 4'd7;
    localparam OP_ADDFORCE = 4'd8;
    localparam OP_WFPRIME = 4'd9;
    localparam OP_READ = 4'd10;
    localparam OP_RPOS = 4'd11;
    localparam OP_CLEAR = 4'd12;
    localparam OP_PASS = 4'd13;
    localparam OP_FEVAL = 4'd14;
    localparam OP_DONE = 4'd15;

    localparam COLLECT_ADD = 3'd0;
    localparam COLLECT_SETF = 3'd1;
    localparam COLLECT_CLEAR = 3'd2;
    localparam COLLECT_READ = 3'd3;
    localparam COLLECT_FREAD = 3'd4;

    localparam STATE_DISPATCH = 3'd0;
    localparam STATE_PASS = 3'd1;
    localparam STATE_CLEAR = 3'd2;
    localparam STATE_FEVAL = 3'd3;
    localparam STATE_DRAIN = 3'd4;
    localparam STATE_DONE = 3'd5;

    localparam [3:0] DEPTH_COUNT = ANSWER_DEPTH;
    localparam [2:0] LAST_ENTRY = ANSWER_DEPTH - 1;

    reg [2:0] state;
    reg [63:0] position_data;
    reg [3:0] long_opcode;
    reg [7:0] long_tag;
    reg [10:0] walk_index;
    reg [2:0] long_entry;
    reg [2:0] rpos_valid;
    reg [9:0] rpos_index [0:2];
    reg [2:0] rpos_entry [0:2];
    integer i;

    // decode
    wire [3:0] opcode = command_data[127:124];
    wire [9:0] atom_index = command_data[73:64];
    wire dispatching = (state == STATE_DISPATCH) && command_valid;
    wire is_long = (opcode == OP_CLEAR) || (opcode == OP_PASS) || (opcode == OP_FEVAL);

    reg accept;
    always @(*) begin
        case (opcode)
            OP_ADDRHO, OP_ADDFORCE, OP_WFPRIME: accept = op_ready;
            OP_READ: accept = op_ready && answer_credit;
            OP_RPOS: accept = answer_credit;
            OP_CLEAR, OP_PASS, OP_FEVAL: accept = answer_credit && collector_idle;
            default: accept = 1'b1;
        endcase
    end

    wire consume = dispatching && accept;
    wire issue_read = consume && (opcode == OP_READ);
    wire issue_rpos = consume && (opcode == OP_RPOS);
    wire start_long = consume && is_long;

    assign command_pop = consume;
    assign answer_reserve = issue_read || issue_rpos || start_long;

    // simple commands
    assign parameter_write = consume && (opcode == OP_WPARAM);
    assign parameter_select = command_data[71:64];
    assign parameter_value = command_data[23:0];
    assign range_write = consume && (opcode == OP_WRANGE);
    assign range_entry = command_data[69:64];
    assign range_value = command_data[20:0];
    assign table_write = consume && (opcode == OP_WTAB);
    assign table_bank = command_data[81:80];
    assign table_segment = command_data[68:64];
    assign table_row = command_data[47:0];
    assign row_write = consume && (opcode == OP_WFTAB);
    assign row_segment = command_data[68:64];
    assign row_data = command_data[45:0];

    wire position_access = consume && ((opcode == OP_WPOS) || (opcode == OP_RPOS));
    assign position_request = position_access ? (4'b0001 << atom_index[1:0]) : 4'b0000;
    assign position_write = (opcode == OP_WPOS);
    assign position_address = atom_index[9:2];
    assign position_write_data = position_data;

    // collector operations
    always @(*) begin
        op_valid = 1'b0;
        op_type = COLLECT_ADD;
        op_index = atom_index;
        op_value = 96'd0;
        if (dispatching) begin
            case (opcode)
                OP_ADDRHO: begin
                    op_valid = 1'b1;
                    op_value = {command_data[23:0], 72'd0};
                end
                OP_ADDFORCE: begin
                    op_valid = 1'b1;
                    op_index = command_data[105:96];
                    op_value = {24'd0, command_data[71:0]};
                end
                OP_WFPRIME: begin
                    op_valid = 1'b1;
                    op_type = COLLECT_SETF;
                    op_value = {80'd0, command_data[15:0]};
                end
                OP_READ: begin
                    op_valid = answer_credit;
                    op_type = COLLECT_READ;
                end
                default: begin
                end
            endcase
        end else if (state == STATE_CLEAR) begin
            op_valid = 1'b1;
            op_type = COLLECT_CLEAR;
            op_index = walk_index[9:0];
        end else if (state == STATE_FEVAL) begin
            op_valid = 1'b1;
            op_type = COLLECT_FREAD;
            op_index = walk_index[9:0];
        end
    end

    wire walk_step = op_valid && op_ready && ((state == STATE_CLEAR) || (state == STATE_FEVAL));
    wire [10:0] walk_last = (state == STATE_CLEAR) ? 11'd1023 : (n_local - 11'd1);

    // long commands
    always @(posedge core_clk) begin
        if (!rst_n) begin
            state <= STATE_DISPATCH;
        end else begin
            case (state)
                STATE_DISPATCH: begin
                    if (start_long) begin
                        case (opcode)
                            OP_PASS: state <= STATE_PASS;
                            OP_CLEAR: state <= STATE_CLEAR;
                            default: state <= (n_local == 11'd0) ? STATE_DRAIN : STATE_FEVAL;
                        endcase
                    end
                end
                STATE_PASS: begin
                    if (pass_done) begin
                        state <= STATE_DONE;
                    end
                end
                STATE_CLEAR, STATE_FEVAL: begin
                    if (walk_step && (walk_index == walk_last)) begin
                        state <= STATE_DRAIN;
                    end
                end
                STATE_DRAIN: begin
                    if (collector_idle) begin
                        state <= STATE_DONE;
                    end
                end
                default: begin
                    state <= STATE_DISPATCH;
                end
            endcase
        end
    end

    always @(posedge core_clk) begin
        position_data <= command_data[63:0];
        if (start_long) begin
            long_opcode <= opcode;
            long_tag <= command_data[7:0];
            long_entry <= answer_slot;
            walk_index <= 11'd0;
        end else if (walk_step) begin
            walk_index <= walk_index + 11'd1;
        end
    end

    assign pass_start = start_long && (opcode == OP_PASS);
    assign pass_force = command_data[64];
    assign pass_active = (state == STATE_PASS);

    // answers, written to the entries that the port reserved at dispatch
    always @(posedge core_clk) begin
        if (!rst_n) begin
            rpos_valid <= 3'd0;
        end else begin
            rpos_valid <= {rpos_valid[1:0], issue_rpos};
        end
    end

    always @(posedge core_clk) begin
        rpos_index[0] <= atom_index;
        rpos_entry[0] <= answer_slot;
        for (i = 1; i < 3; i = i + 1) begin
            rpos_index[i] <= rpos_index[i-1];
            rpos_entry[i] <= rpos_entry[i-1];
        end
    end

    // entries of the reads in the collector, which answers them in order
    reg [2:0] read_entry [0:ANSWER_DEPTH-1];
    reg [2:0] read_head;
    reg [2:0] read_tail;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            read_head <= 3'd0;
            read_tail <= 3'd0;
        end else begin
            if (collector_answer_valid) begin
                read_head <= (read_head == LAST_ENTRY) ? 3'd0 : read_head + 3'd1;
            end
            if (issue_read) begin
                read_tail <= (read_tail == LAST_ENTRY) ? 3'd0 : read_tail + 3'd1;
            end
        end
    end

    always @(posedge core_clk) begin
        if (issue_read) begin
            read_entry[read_tail] <= answer_slot;
        end
    end

    function [23:0] saturate_24;
        input [28:0] value;
        begin
            if (value[28:23] == 6'b000000 || value[28:23] == 6'b111111) begin
                saturate_24 = value[23:0];
            end else begin
                saturate_24 = {value[28], {23{~value[28]}}};
            end
        end
    endfunction

    wire [63:0] rpos_word = position_read_data[64*rpos_index[2][1:0] +: 64];
    wire [127:0] read_answer = {OP_READ, 2'b00, collector_answer_index, collector_answer_word[126:87],
                                saturate_24(collector_answer_word[86:58]), saturate_24(collector_answer_word[57:29]),
                                saturate_24(collector_answer_word[28:0])};
    wire [127:0] done_answer = {OP_DONE, 4'd0, long_opcode, 108'd0, long_tag};
    wire send_done = (state == STATE_DONE);

    // a done never meets a read answer, because a long command starts with the collector idle
    assign answer_push = collector_answer_valid || send_done;
    assign answer_entry = collector_answer_valid ? read_entry[read_head] : long_entry;
    assign answer_data = collector_answer_valid ? read_answer : done_answer;

    assign position_answer_push = rpos_valid[2];
    assign position_answer_entry = rpos_entry[2];
    assign position_answer = {OP_RPOS, 50'd0, rpos_index[2], rpos_word};

    // checks run once reset has been seen, because registers power up arbitrary
    reg checks_armed = 1'b0;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    // reads in the collector counted apart from the entry queue
    reg [3:0] read_outstanding;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            read_outstanding <= 4'd0;
        end else begin
            read_outstanding <= read_outstanding + {3'd0, issue_read} - {3'd0, collector_answer_valid};
        end
    end

    // checks
    always @(posedge core_clk) begin
        if (rst_n && checks_armed) begin
            assert (!(send_done && collector_answer_valid));
            assert (!(issue_read && read_outstanding == DEPTH_COUNT));
            assert (!(collector_answer_valid && read_outstanding == 4'd0));
        end
    end

endmodule
