module pia_halo_port (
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
    input answer_push,
    input [127:0] answer_data
);

    localparam OP_CLEAR = 4'd12;
    localparam OP_PASS = 4'd13;
    localparam OP_FEVAL = 4'd14;
    localparam OP_DONE = 4'd15;

    reg ready_q;
    reg blocked_q;
    reg in_valid_q;
    reg [127:0] in_data_q;
    reg [1:0] skid_count;
    reg [127:0] skid_data [0:1];

    reg out_valid_q;
    reg [127:0] out_data_q;
    reg answer_full;
    reg [127:0] answer_buffer;
    reg [1:0] answers_held;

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

    // answer buffer and output register
    wire load_out = answer_full && (!out_valid_q || out_taken);

    assign answer_credit = (answers_held < 2'd2);

    always @(posedge core_clk) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
            answer_full <= 1'b0;
            answers_held <= 2'd0;
        end else begin
            if (load_out) begin
                out_valid_q <= 1'b1;
            end else if (out_taken) begin
                out_valid_q <= 1'b0;
            end
            answer_full <= answer_push || (answer_full && !load_out);
            answers_held <= answers_held + {1'b0, answer_reserve} - {1'b0, out_taken};
        end
    end

    always @(posedge core_clk) begin
        if (load_out) begin
            out_data_q <= answer_buffer;
        end
        if (answer_push) begin
            answer_buffer <= answer_data;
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

    // checks
    always @(posedge core_clk) begin
        if (rst_n && checks_armed) begin
            // no flit is taken while a pass, clear or F' evaluation runs
            assert (!(in_accept && (long_open != 2'd0)));
            assert (!(push_skid && !pop_skid && skid_count == 2'd2));
            assert (!(answer_push && answer_full && !load_out));
            assert (!(answer_reserve && answers_held == 2'd2));
        end
    end

endmodule
