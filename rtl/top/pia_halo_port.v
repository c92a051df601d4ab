module pia_halo_port #(
    parameter ANSWER_DEPTH = 7
) (
    input core_clk,
    input port_rst_n,
    input rst_n,

    input halo_in_valid,
    output halo_in_ready,
    input [127:0] halo_in_data,
    output halo_out_valid,
    input halo_out_ready,
    output [127:0] halo_out_data,

    output command_valid,
    output [127:0] command_data,
    input command_pop,

    input answer_reserve,
    output answer_credit,
    output [2:0] answer_slot,
    input answer_push,
    input [2:0] answer_entry,
    input [127:0] answer_data,
    input position_answer_push,
    input [2:0] position_answer_entry,
    input [127:0] position_answer
);

    localparam OP_CLEAR = 4'd12;
    localparam OP_PASS = 4'd13;
    localparam OP_FEVAL = 4'd14;
    localparam OP_DONE = 4'd15;
    localparam [3:0] DEPTH_COUNT = ANSWER_DEPTH;
    localparam [2:0] LAST_ENTRY = ANSWER_DEPTH - 1;

    reg ready_q;
    reg blocked_q;
    reg in_valid_q;
    reg [127:0] in_data_q;
    reg [1:0] skid_count;
    reg [127:0] skid_data [0:1];

    reg out_valid_q;
    reg [127:0] out_data_q;
    wire [127:0] answer_store [0:ANSWER_DEPTH-1];
    reg [ANSWER_DEPTH-1:0] answer_filled;
    reg [2:0] answer_head;
    reg [2:0] answer_tail;
    reg [3:0] answers_held;

    // handshakes at the pins
    wire in_accept = halo_in_valid && halo_in_ready;
    wire [3:0] in_opcode = halo_in_data[127:124];
    wire in_blocking = (in_opcode == OP_CLEAR) || (in_opcode == OP_PASS) || (in_opcode == OP_FEVAL);
    wire out_taken = halo_out_valid && halo_out_ready;
    wire done_taken = out_taken && (out_data_q[127:124] == OP_DONE);

    // the port reset register gates both handshakes, so a flit taken at the
    // first edge that samples rst_n low is never seen by the sequencer
    assign halo_in_ready = ready_q && port_rst_n;
    assign halo_out_valid = out_valid_q && port_rst_n;
    assign halo_out_data = out_data_q;

    // command head
    wire skid_empty = (skid_count == 2'd0);
    assign command_valid = port_rst_n && (!skid_empty || in_valid_q);
    assign command_data = skid_empty ? in_data_q : skid_data[0];

    wire pop_skid = command_pop && !skid_empty;
    wire pop_input = command_pop && skid_empty;
    wire push_skid = in_valid_q && !pop_input;
    wire [1:0] skid_count_next = skid_count - {1'b0, pop_skid} + {1'b0, push_skid};
    wire [1:0] occupancy_next = skid_count_next + {1'b0, in_accept};
    wire blocked_next = (in_accept && in_blocking) || (blocked_q && !done_taken);

    always @(posedge core_clk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            blocked_q <= 1'b0;
            in_valid_q <= 1'b0;
            skid_count <= 2'd0;
        end else begin
            ready_q <= (occupancy_next < 2'd2) && !blocked_next;
            blocked_q <= blocked_next;
            in_valid_q <= in_accept;
            skid_count <= skid_count_next;
        end
    end

    always @(posedge core_clk) begin
        in_data_q <= halo_in_data;
        if (pop_skid) begin
            skid_data[0] <= (skid_count == 2'd2) ? skid_data[1] : in_data_q;
            skid_data[1] <= in_data_q;
        end else if (push_skid) begin
            if (skid_empty) begin
                skid_data[0] <= in_data_q;
            end else begin
                skid_data[1] <= in_data_q;
            end
        end
    end

    // answer store, entries reserved in command order at dispatch and written in any order
    reg [ANSWER_DEPTH-1:0] answer_select;
    reg [ANSWER_DEPTH-1:0] position_select;
    reg [ANSWER_DEPTH-1:0] head_select;
    integer e;

    always @(*) begin
        for (e = 0; e < ANSWER_DEPTH; e = e + 1) begin
            answer_select[e] = answer_push && ({29'd0, answer_entry} == e);
            position_select[e] = position_answer_push && ({29'd0, position_answer_entry} == e);
            head_select[e] = ({29'd0, answer_head} == e);
        end
    end

    wire load_out = answer_filled[answer_head] && (!out_valid_q || out_taken);

    // the reserve comes late through the collector's ready, so it selects last
    wire [3:0] held_reserved = load_out ? answers_held : answers_held + 4'd1;
    wire [3:0] held_kept = load_out ? answers_held - 4'd1 : answers_held;

    assign answer_credit = (answers_held != DEPTH_COUNT);
    assign answer_slot = answer_tail;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
            answer_filled <= {ANSWER_DEPTH{1'b0}};
            answer_head <= 3'd0;
            answer_tail <= 3'd0;
            answers_held <= 4'd0;
        end else begin
            if (load_out) begin
                out_valid_q <= 1'b1;
            end else if (out_taken) begin
                out_valid_q <= 1'b0;
            end
            answer_filled <= (answer_filled & ~(head_select & {ANSWER_DEPTH{load_out}})) | answer_select | position_select;
            if (load_out) begin
                answer_head <= (answer_head == LAST_ENTRY) ? 3'd0 : answer_head + 3'd1;
            end
            if (answer_reserve) begin
                answer_tail <= (answer_tail == LAST_ENTRY) ? 3'd0 : answer_tail + 3'd1;
            end
            answers_held <= answer_reserve ? held_reserved : held_kept;
        end
    end

    // One register per entry rather than a memory array, so that synthesis keeps every
    // bit as a flop under its RTL name. Each entry's opcode and the output register's
    // reset to 0, so the answer header is defined from reset before any answer is taken:
    // an opcode bit that every answer sets is then a flop that holds two values, where
    // an unreset one could only ever be written that one value and synthesis would tie it.
    genvar g;

    generate
        for (g = 0; g < ANSWER_DEPTH; g = g + 1) begin : entry
            reg [127:0] word;

            always @(posedge core_clk) begin
                if (!rst_n) begin
                    word[127:124] <= 4'd0;
                end else if (answer_select[g]) begin
                    word[127:124] <= answer_data[127:124];
                end else if (position_select[g]) begin
                    word[127:124] <= position_answer[127:124];
                end
            end

            always @(posedge core_clk) begin
                if (answer_select[g]) begin
                    word[123:0] <= answer_data[123:0];
                end else if (position_select[g]) begin
                    word[123:0] <= position_answer[123:0];
                end
            end

            assign answer_store[g] = word;
        end
    endgenerate

    always @(posedge core_clk) begin
        if (!rst_n) begin
            out_data_q[127:124] <= 4'd0;
        end else if (load_out) begin
            out_data_q[127:124] <= answer_store[answer_head][127:124];
        end
    end

    always @(posedge core_clk) begin
        if (load_out) begin
            out_data_q[123:0] <= answer_store[answer_head][123:0];
        end
    end

    // checks run once reset has been seen, because registers power up arbitrary
    reg checks_armed = 1'b0;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    // long commands counted from the pins, apart from the hold logic
    reg [1:0] long_open;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            long_open <= 2'd0;
        end else begin
            long_open <= long_open + {1'b0, in_accept && in_blocking} - {1'b0, done_taken};
        end
    end

    // entries reserved and not yet written, apart from the store logic
    reg [ANSWER_DEPTH-1:0] answer_owed;
    reg [ANSWER_DEPTH-1:0] tail_select;
    integer t;

    always @(*) begin
        for (t = 0; t < ANSWER_DEPTH; t = t + 1) begin
            tail_select[t] = answer_reserve && ({29'd0, answer_tail} == t);
        end
    end

    always @(posedge core_clk) begin
        if (!rst_n) begin
            answer_owed <= {ANSWER_DEPTH{1'b0}};
        end else begin
            answer_owed <= (answer_owed & ~(answer_select | position_select)) | tail_select;
        end
    end

    // checks
    always @(posedge core_clk) begin
        if (rst_n && checks_armed) begin
            // no flit is taken while a pass, clear or F' evaluation runs
            assert (!(in_accept && (long_open != 2'd0)));
            assert (!(push_skid && !pop_skid && skid_count == 2'd2));
            // every answer lands in an entry that waits for it, and no entry is reserved twice
            assert (!(answer_reserve && answers_held == DEPTH_COUNT));
            assert (!(answer_reserve && (answer_owed[answer_tail] || answer_filled[answer_tail])));
            assert (!(answer_push && !answer_owed[answer_entry]));
            assert (!(position_answer_push && !answer_owed[position_answer_entry]));
            assert (!(answer_push && position_answer_push && (answer_entry == position_answer_entry)));
        end
    end

endmodule
