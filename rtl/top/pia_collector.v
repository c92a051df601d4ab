module pia_collector #(
    // five entries hold the worst arrival pattern of a force pass
    parameter DEPTH = 5
) (
    input core_clk,
    input rst_n,
    input pass_active,

    input link_valid,
    input [1:0] link_kind,
    input [3:0] link_subtype,
    input link_result,
    input [9:0] link_index,
    input [95:0] link_value,

    input op_valid,
    input [2:0] op_type,
    input [9:0] op_index,
    input [95:0] op_value,
    output op_ready,

    input fprime_valid,
    input [9:0] fprime_index,
    input [15:0] fprime_value,

    input [3:0] force_busy_now,
    input [3:0] force_busy_ahead,
    output [3:0] read_request,
    output [7:0] read_address,
    output [3:0] write_request,
    output [7:0] write_address,
    output [127:0] write_data,
    input [511:0] force_read_data,

    output reg answer_valid,
    output reg [9:0] answer_index,
    output reg [126:0] answer_word,
    output reg rho_valid,
    output reg [9:0] rho_index,
    output reg [23:0] rho_value,

    output reg pass_done,
    output idle
);

    localparam OP_ADD = 3'd0;
    localparam OP_SETF = 3'd1;
    localparam OP_CLEAR = 3'd2;
    localparam OP_READ = 3'd3;
    localparam OP_FREAD = 3'd4;
    localparam OP_END = 3'd5;

    localparam ENTRY = 109;
    localparam [2:0] DEPTH_COUNT = DEPTH;

    // link items to queue entries
    wire link_atom = link_valid && !link_kind[1];
    wire link_home = link_valid && (link_kind == 2'd2) && link_result;
    wire link_end = link_valid && (link_kind == 2'd3) && (link_subtype == 4'd3);
    wire link_push = link_atom || link_home || link_end;
    wire [ENTRY-1:0] link_entry = {link_end ? OP_END : OP_ADD, link_index, link_value};

    wire [ENTRY-1:0] op_entry = {op_type, op_index, op_value};
    wire [ENTRY-1:0] fprime_entry = {OP_SETF, fprime_index, 80'd0, fprime_value};

    // queue, entry 0 is the oldest
    reg [ENTRY-1:0] queue [0:DEPTH-1];
    reg [2:0] count;
    reg [2:0] reserved;

    wire [2:0] free = DEPTH_COUNT - count - reserved;
    wire op_needs_two = (op_type == OP_FREAD);
    assign op_ready = !fprime_valid && !link_push && ((free > 3'd1) || (!op_needs_two && (free != 3'd0)));
    wire op_push = op_valid && op_ready;
    wire push = link_push || fprime_valid || op_push;
    wire [ENTRY-1:0] push_entry = link_push ? link_entry : (fprime_valid ? fprime_entry : op_entry);

    // issue, from entry 0 or, in a pass, from entry 1 when entry 0 waits on another bank
    reg p1_valid;
    reg [2:0] p1_type;
    reg [9:0] p1_index;
    reg [95:0] p1_value;
    reg p2_valid;
    reg [2:0] p2_type;
    reg [9:0] p2_index;
    reg [95:0] p2_value;
    reg p3_valid;
    reg [2:0] p3_type;
    reg [9:0] p3_index;
    reg [95:0] p3_value;
    reg r1_valid;
    reg r1_write;
    reg [9:0] r1_index;
    reg [127:0] r1_word;
    reg r2_valid;
    reg [9:0] r2_index;
    reg [127:0] r2_word;
    reg r3_valid;
    reg [9:0] r3_index;
    reg [127:0] r3_word;

    wire [2:0] head_type = queue[0][108:106];
    wire [9:0] head_index = queue[0][105:96];
    wire [2:0] next_type = queue[1][108:106];
    wire [9:0] next_index = queue[1][105:96];

    wire [3:0] write_bank = (r1_valid && r1_write) ? (4'b0001 << r1_index[1:0]) : 4'b0000;
    wire [3:0] bank_blocked = force_busy_now | force_busy_ahead | write_bank;
    wire head_present = (count != 3'd0);
    wire head_is_end = head_present && (head_type == OP_END);
    wire head_free = !bank_blocked[head_index[1:0]];
    wire issue_head = head_present && !head_is_end && head_free;
    wire next_free = !bank_blocked[next_index[1:0]];
    wire issue_next = pass_active && !issue_head && (count > 3'd1) && !head_is_end && (next_type == OP_ADD) &&
                      (next_index[1:0] != head_index[1:0]) && next_free;
    wire pipeline_empty = !p1_valid && !p2_valid && !p3_valid && !r1_valid;
    wire end_retire = head_is_end && pipeline_empty;
    wire pop = issue_head || issue_next || end_retire;
    wire [ENTRY-1:0] issue_entry = issue_head ? queue[0] : queue[1];

    assign read_request = issue_head ? (4'b0001 << head_index[1:0]) :
                          (issue_next ? (4'b0001 << next_index[1:0]) : 4'b0000);
    assign read_address = issue_head ? head_index[9:2] : next_index[9:2];

    wire [2:0] count_next = count + {2'd0, push} - {2'd0, pop};
    wire fread_push = op_push && (op_type == OP_FREAD);

    always @(posedge core_clk) begin
        if (!rst_n) begin
            count <= 3'd0;
            reserved <= 3'd0;
            pass_done <= 1'b0;
        end else begin
            count <= count_next;
            reserved <= reserved + {2'd0, fread_push} - {2'd0, fprime_valid};
            pass_done <= end_retire;
        end
    end

    wire [2:0] push_slot = count - {2'd0, pop};

    // removing entry 0 or 1 shifts the younger entries down
    integer i;
    always @(posedge core_clk) begin
        for (i = 0; i < DEPTH - 1; i = i + 1) begin
            if (pop && (i >= (issue_next ? 1 : 0)) && (i + 1 < count)) begin
                queue[i] <= queue[i+1];
            end else if (push && (i == {29'd0, push_slot})) begin
                queue[i] <= push_entry;
            end
        end
        if (push && (DEPTH - 1 == {29'd0, push_slot})) begin
            queue[DEPTH-1] <= push_entry;
        end
    end

    // read-modify-write pipeline
    always @(posedge core_clk) begin
        if (!rst_n) begin
            p1_valid <= 1'b0;
            p2_valid <= 1'b0;
            p3_valid <= 1'b0;
            r1_valid <= 1'b0;
            r2_valid <= 1'b0;
            r3_valid <= 1'b0;
        end else begin
            p1_valid <= issue_head || issue_next;
            p2_valid <= p1_valid;
            p3_valid <= p2_valid;
            r1_valid <= p3_valid;
            r2_valid <= r1_valid && r1_write;
            r3_valid <= r2_valid;
        end
    end

    always @(posedge core_clk) begin
        p1_type <= issue_entry[108:106];
        p1_index <= issue_entry[105:96];
        p1_value <= issue_entry[95:0];
        p2_type <= p1_type;
        p2_index <= p1_index;
        p2_value <= p1_value;
        p3_type <= p2_type;
        p3_index <= p2_index;
        p3_value <= p2_value;
    end

    // a word still on its way to the memory replaces the stale read, youngest first
    wire [127:0] memory_word = force_read_data[128*p3_index[1:0] +: 128];
    wire hit_r1 = r1_valid && r1_write && (r1_index == p3_index);
    wire hit_r2 = r2_valid && (r2_index == p3_index);
    wire hit_r3 = r3_valid && (r3_index == p3_index);
    wire [127:0] old_word = hit_r1 ? r1_word : (hit_r2 ? r2_word : (hit_r3 ? r3_word : memory_word));

    wire [15:0] old_fprime = old_word[126:111];
    wire [23:0] old_rho = old_word[110:87];
    wire [28:0] old_fx = old_word[86:58];
    wire [28:0] old_fy = old_word[57:29];
    wire [28:0] old_fz = old_word[28:0];

    wire [24:0] sum_rho = {old_rho[23], old_rho} + {p3_value[95], p3_value[95:72]};
    wire [29:0] sum_fx = {old_fx[28], old_fx} + {{6{p3_value[71]}}, p3_value[71:48]};
    wire [29:0] sum_fy = {old_fy[28], old_fy} + {{6{p3_value[47]}}, p3_value[47:24]};
    wire [29:0] sum_fz = {old_fz[28], old_fz} + {{6{p3_value[23]}}, p3_value[23:0]};

    wire [23:0] new_rho = (sum_rho[24] == sum_rho[23]) ? sum_rho[23:0] : {sum_rho[24], {23{~sum_rho[24]}}};
    wire [28:0] new_fx = (sum_fx[29] == sum_fx[28]) ? sum_fx[28:0] : {sum_fx[29], {28{~sum_fx[29]}}};
    wire [28:0] new_fy = (sum_fy[29] == sum_fy[28]) ? sum_fy[28:0] : {sum_fy[29], {28{~sum_fy[29]}}};
    wire [28:0] new_fz = (sum_fz[29] == sum_fz[28]) ? sum_fz[28:0] : {sum_fz[29], {28{~sum_fz[29]}}};

    reg [127:0] new_word;
    always @(*) begin
        case (p3_type)
            OP_ADD: new_word = {1'b0, old_fprime, new_rho, new_fx, new_fy, new_fz};
            OP_SETF: new_word = {1'b0, p3_value[15:0], old_word[110:0]};
            OP_CLEAR: new_word = 128'd0;
            default: new_word = old_word;
        endcase
    end

    wire p3_write = (p3_type == OP_ADD) || (p3_type == OP_SETF) || (p3_type == OP_CLEAR);

    always @(posedge core_clk) begin
        r1_write <= p3_write;
        r1_index <= p3_index;
        r1_word <= new_word;
        r2_index <= r1_index;
        r2_word <= r1_word;
        r3_index <= r2_index;
        r3_word <= r2_word;
    end

    assign write_request = write_bank;
    assign write_address = r1_index[9:2];
    assign write_data = r2_word;

    // words read out for the halo port and the F' evaluator
    always @(posedge core_clk) begin
        if (!rst_n) begin
            answer_valid <= 1'b0;
            rho_valid <= 1'b0;
        end else begin
            answer_valid <= p3_valid && (p3_type == OP_READ);
            rho_valid <= p3_valid && (p3_type == OP_FREAD);
        end
    end

    always @(posedge core_clk) begin
        answer_index <= p3_index;
        answer_word <= old_word[126:0];
        rho_index <= p3_index;
        rho_value <= old_word[110:87];
    end

    assign idle = (count == 3'd0) && pipeline_empty && !r2_valid && (reserved == 3'd0) && !answer_valid && !rho_valid;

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
            assert (!(push && !pop && (count == DEPTH_COUNT)));
            assert (((link_push ? 1 : 0) + (fprime_valid ? 1 : 0) + (op_push ? 1 : 0)) <= 1);
            assert ((read_request & (force_busy_now | write_bank)) == 4'b0000);
            assert ((write_bank & force_busy_now) == 4'b0000);
        end
    end

endmodule
