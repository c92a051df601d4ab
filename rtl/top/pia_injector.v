module pia_injector (
    input core_clk,
    input rst_n,

    input start,
    input force_pass,
    input [10:0] n_local,
    output busy,

    output [5:0] range_read_entry,
    input [20:0] range_read_value,

    input config_valid,
    input [175:0] config_data,

    output [3:0] position_request,
    output [7:0] position_address,
    input [255:0] position_read_data,
    output [3:0] force_request,
    output [7:0] force_address,
    input [63:0] force_read_fprime,
    output [3:0] force_busy_now,
    output [3:0] force_busy_ahead,

    output reg link_valid,
    output reg [1:0] link_kind,
    output reg [175:0] link_data
);

    localparam PHASE_PRE = 2'd0;
    localparam PHASE_BATCH = 2'd1;
    localparam PHASE_DRAIN = 2'd2;
    localparam PHASE_FINISHED = 2'd3;

    localparam WALK_IDLE = 2'd0;
    localparam WALK_FETCH = 2'd1;
    localparam WALK_SCAN = 2'd2;

    localparam KIND_HOME = 2'd2;
    localparam KIND_CONFIG = 2'd3;
    localparam SUBTYPE_END = 4'd3;

    reg running;
    reg [2:0] slot;
    reg force_q;
    reg [5:0] batch_total;

    // range walk state
    reg [1:0] walk_state;
    reg [5:0] walk_entry;
    reg [6:0] walk_entry_count;
    reg [5:0] walk_batch;
    reg [9:0] range_high;
    reg range_last;
    reg [10:0] walk_index;
    reg pending_valid;
    reg [9:0] pending_index;

    // index queue, one entry per record plus a marker for a batch without records
    reg [11:0] index_fifo [0:7];
    reg [2:0] fifo_read;
    reg [2:0] fifo_write;
    reg [3:0] fifo_count;

    // frame schedule
    reg first_plan;
    reg [1:0] phase;
    reg [5:0] batch;
    reg [4:0] frame_count;
    reg [4:0] tail_count;
    reg exhausted;

    reg plan_record_valid;
    reg [9:0] plan_record_index;
    reg plan_record_parity;
    reg plan_exchange_valid;
    reg [5:0] plan_group;
    reg [2:0] plan_tile;
    reg plan_end;

    reg current_exchange_valid;
    reg [5:0] current_group;
    reg [2:0] current_tile;
    reg current_end;
    reg [15:0] fprime_hold [1:3];

    wire [5:0] batch_count = n_local[10:5] + {5'd0, (n_local[4:0] != 5'd0)};

    assign busy = running;

    // the pass begins a cycle after its command is taken, to keep the
    // command decode out of the range walk's paths
    reg pass_begin;
    reg pass_begin_force;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            pass_begin <= 1'b0;
        end else begin
            pass_begin <= start;
        end
        pass_begin_force <= force_pass;
    end

    // range walk
    wire fifo_room = (fifo_count != 4'd8);
    wire range_done = (walk_index > {1'b0, range_high});
    wire batch_end = range_last || walk_entry_count[6];
    reg fifo_push;
    reg [11:0] fifo_push_data;

    assign range_read_entry = walk_entry;

    always @(*) begin
        fifo_push = 1'b0;
        fifo_push_data = {2'b10, pending_index};
        if (walk_state == WALK_SCAN) begin
            if (!range_done) begin
                fifo_push = pending_valid && fifo_room;
            end else if (batch_end) begin
                fifo_push = fifo_room;
                fifo_push_data = pending_valid ? {2'b11, pending_index} : {2'b01, 10'd0};
            end
        end
    end

    always @(posedge core_clk) begin
        if (!rst_n) begin
            walk_state <= WALK_IDLE;
            pending_valid <= 1'b0;
        end else if (pass_begin) begin
            walk_state <= (batch_count == 6'd0) ? WALK_IDLE : WALK_FETCH;
            walk_entry <= 6'd0;
            walk_entry_count <= 7'd0;
            walk_batch <= 6'd0;
            pending_valid <= 1'b0;
        end else begin
            case (walk_state)
                WALK_FETCH: begin
                    range_last <= range_read_value[20];
                    range_high <= range_read_value[19:10];
                    walk_index <= {1'b0, range_read_value[9:0]};
                    walk_entry <= walk_entry + 6'd1;
                    walk_entry_count <= walk_entry_count + 7'd1;
                    walk_state <= WALK_SCAN;
                end
                WALK_SCAN: begin
                    if (!range_done) begin
                        if (!pending_valid || fifo_room) begin
                            pending_valid <= 1'b1;
                            pending_index <= walk_index[9:0];
                            walk_index <= walk_index + 11'd1;
                        end
                    end else if (!batch_end) begin
                        walk_state <= WALK_FETCH;
                    end else if (fifo_room) begin
                        pending_valid <= 1'b0;
                        walk_entry_count <= 7'd0;
                        walk_batch <= walk_batch + 6'd1;
                        walk_state <= (walk_batch + 6'd1 == batch_total) ? WALK_IDLE : WALK_FETCH;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // exchange frames 3, 6, .. 24 of a batch, tile k in frame 3 + 3k
    function exchange_due(input [4:0] count);
        exchange_due = (count == 5'd3) || (count == 5'd6) || (count == 5'd9) || (count == 5'd12) ||
                       (count == 5'd15) || (count == 5'd18) || (count == 5'd21) || (count == 5'd24);
    endfunction

    function [2:0] exchange_tile(input [4:0] count);
        case (count)
            5'd6: exchange_tile = 3'd1;
            5'd9: exchange_tile = 3'd2;
            5'd12: exchange_tile = 3'd3;
            5'd15: exchange_tile = 3'd4;
            5'd18: exchange_tile = 3'd5;
            5'd21: exchange_tile = 3'd6;
            5'd24: exchange_tile = 3'd7;
            default: exchange_tile = 3'd0;
        endcase
    endfunction

    // frame plan, made in slot 7 for the frame after next
    // a batch of 22 to 24 frames ends before its group's last exchange, so the old group
    // keeps counting in tail_count; the new group starts at frame 3 and never meets it
    wire plan_now = running && (slot == 3'd7);
    wire [11:0] fifo_head = index_fifo[fifo_read];
    reg [1:0] next_phase;
    reg [5:0] next_batch;
    reg [4:0] next_count;
    reg [4:0] next_tail_count;
    reg next_start;
    reg fifo_pop;
    reg next_record_valid;
    reg next_exhausted;
    reg next_exchange_valid;
    reg [5:0] next_group;
    reg [2:0] next_tile;
    reg next_end;

    always @(*) begin
        next_phase = phase;
        next_batch = batch;
        next_count = (frame_count == 5'd31) ? 5'd31 : frame_count + 5'd1;
        next_tail_count = (tail_count == 5'd31) ? 5'd31 : tail_count + 5'd1;
        next_start = 1'b0;
        if (first_plan) begin
            next_phase = PHASE_PRE;
            next_count = 5'd0;
            next_tail_count = 5'd31;
        end else begin
            case (phase)
                PHASE_PRE: begin
                    if (frame_count == 5'd7) begin
                        next_phase = (batch_total == 6'd0) ? PHASE_DRAIN : PHASE_BATCH;
                        next_count = 5'd0;
                        next_start = 1'b1;
                    end
                end
                PHASE_BATCH: begin
                    if (exhausted && (frame_count >= 5'd21)) begin
                        next_tail_count = next_count;
                        next_batch = batch + 6'd1;
                        next_phase = (batch + 6'd1 == batch_total) ? PHASE_DRAIN : PHASE_BATCH;
                        next_count = 5'd0;
                        next_start = 1'b1;
                    end
                end
                PHASE_DRAIN: begin
                    if (frame_count == 5'd25) begin
                        next_phase = PHASE_FINISHED;
                    end
                end
                default: begin
                end
            endcase
        end

        // one record a frame while the batch has records left
        fifo_pop = (next_phase == PHASE_BATCH) && (next_start || !exhausted) && (fifo_count != 4'd0);
        next_record_valid = fifo_pop && fifo_head[11];
        next_exhausted = (next_start ? 1'b0 : exhausted) || (fifo_pop && fifo_head[10]);

        // group 0 in frames 0 to 7, then group b+1 in every third frame from f_b+3
        next_exchange_valid = 1'b0;
        next_group = next_batch + 6'd1;
        next_tile = 3'd0;
        if (next_phase == PHASE_PRE) begin
            next_exchange_valid = 1'b1;
            next_group = 6'd0;
            next_tile = next_count[2:0];
        end else if (next_phase != PHASE_FINISHED) begin
            if (exchange_due(next_count)) begin
                next_exchange_valid = 1'b1;
                next_tile = exchange_tile(next_count);
            end else if (exchange_due(next_tail_count)) begin
                next_exchange_valid = 1'b1;
                next_group = next_batch;
                next_tile = exchange_tile(next_tail_count);
            end
        end
        next_end = (next_phase == PHASE_DRAIN) && (next_count == 5'd25);
    end

    // index queue
    always @(posedge core_clk) begin
        if (!rst_n) begin
            fifo_count <= 4'd0;
            fifo_read <= 3'd0;
            fifo_write <= 3'd0;
        end else if (pass_begin) begin
            fifo_count <= 4'd0;
            fifo_read <= 3'd0;
            fifo_write <= 3'd0;
        end else begin
            if (fifo_push) begin
                fifo_write <= fifo_write + 3'd1;
            end
            if (plan_now && fifo_pop) begin
                fifo_read <= fifo_read + 3'd1;
            end
            fifo_count <= fifo_count + {3'd0, fifo_push} - {3'd0, plan_now && fifo_pop};
        end
    end

    always @(posedge core_clk) begin
        if (fifo_push) begin
            index_fifo[fifo_write] <= fifo_push_data;
        end
    end

    // pass control and plan registers
    always @(posedge core_clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            slot <= 3'd0;
            first_plan <= 1'b0;
            phase <= PHASE_FINISHED;
            exhausted <= 1'b0;
            plan_record_valid <= 1'b0;
            plan_exchange_valid <= 1'b0;
            plan_end <= 1'b0;
            current_exchange_valid <= 1'b0;
            current_end <= 1'b0;
        end else if (pass_begin) begin
            running <= 1'b1;
            slot <= 3'd7;
            first_plan <= 1'b1;
            force_q <= pass_begin_force;
            batch_total <= batch_count;
            batch <= 6'd0;
            exhausted <= 1'b0;
            plan_record_valid <= 1'b0;
            plan_exchange_valid <= 1'b0;
            plan_end <= 1'b0;
            current_exchange_valid <= 1'b0;
            current_end <= 1'b0;
        end else if (running) begin
            slot <= slot + 3'd1;
            if (plan_now) begin
                first_plan <= 1'b0;
                phase <= next_phase;
                batch <= next_batch;
                frame_count <= next_count;
                tail_count <= next_tail_count;
                exhausted <= next_exhausted;
                plan_record_valid <= next_record_valid;
                plan_record_index <= fifo_head[9:0];
                plan_record_parity <= next_batch[0];
                plan_exchange_valid <= next_exchange_valid;
                plan_group <= next_group;
                plan_tile <= next_tile;
                plan_end <= next_end;
                current_exchange_valid <= plan_exchange_valid;
                current_group <= plan_group;
                current_tile <= plan_tile;
                current_end <= plan_end;
            end
            if ((slot == 3'd4) && current_end) begin
                running <= 1'b0;
            end
        end
    end

    // memory reads, record in slot 4 and the four home atoms in slot 5
    wire [3:0] record_bank = 4'b0001 << plan_record_index[1:0];
    wire [3:0] record_mask = plan_record_valid ? record_bank : 4'b0000;
    wire [3:0] exchange_mask = plan_exchange_valid ? 4'b1111 : 4'b0000;
    wire read_record = running && (slot == 3'd4);
    wire read_exchange = running && (slot == 3'd5);

    assign position_request = read_record ? record_mask : (read_exchange ? exchange_mask : 4'b0000);
    assign position_address = read_record ? plan_record_index[9:2] : {plan_group[4:0], plan_tile};
    assign force_request = force_q ? position_request : 4'b0000;
    assign force_address = position_address;
    assign force_busy_now = force_request;
    assign force_busy_ahead = (force_q && running && (slot == 3'd0)) ? record_mask :
                              (force_q && running && (slot == 3'd1)) ? exchange_mask : 4'b0000;

    // F' of the home atoms is held because the collector may reuse the banks
    always @(posedge core_clk) begin
        if (running && (slot == 3'd0)) begin
            fprime_hold[1] <= force_read_fprime[31:16];
            fprime_hold[2] <= force_read_fprime[47:32];
            fprime_hold[3] <= force_read_fprime[63:48];
        end
    end

    // record assembly
    wire [1:0] record_slot = plan_record_index[1:0];
    wire [47:0] record_position = position_read_data[64*record_slot+16 +: 48];
    wire [15:0] record_fprime = force_q ? force_read_fprime[16*record_slot +: 16] : 16'd0;
    wire record_ghost = ({1'b0, plan_record_index} >= n_local);
    wire [15:0] record_tag = {record_ghost, plan_record_parity, 4'd0, plan_record_index};
    wire [175:0] record_item = {record_position, record_tag, record_fprime, 96'd0};

    // exchange assembly for home slot s = slot
    wire [1:0] home_slot = slot[1:0];
    wire [10:0] home_index = {current_group, current_tile, home_slot};
    wire home_empty = (home_index >= n_local);
    wire [47:0] home_position = position_read_data[64*home_slot+16 +: 48];
    wire [15:0] home_fprime_raw = (home_slot == 2'd0) ? force_read_fprime[15:0] : fprime_hold[home_slot];
    wire [15:0] home_fprime = force_q ? home_fprime_raw : 16'd0;
    wire [23:0] home_control = {17'd0, home_empty, current_group[0], current_tile, home_slot};
    wire [175:0] home_load = {home_position, 6'd0, home_index[9:0], home_fprime, home_control, 72'd0};
    wire [175:0] home_item = home_empty ? {80'd0, home_control, 72'd0} : home_load;

    // link output register
    reg next_link_valid;
    reg [1:0] next_link_kind;
    reg [175:0] next_link_data;

    always @(*) begin
        next_link_valid = 1'b0;
        next_link_kind = KIND_CONFIG;
        next_link_data = config_data;
        if (!running) begin
            next_link_valid = config_valid;
        end else if (slot == 3'd7) begin
            next_link_valid = plan_record_valid;
            next_link_kind = {1'b0, force_q};
            next_link_data = record_item;
        end else if (slot[2] == 1'b0) begin
            next_link_valid = current_exchange_valid;
            next_link_kind = KIND_HOME;
            next_link_data = home_item;
        end else if (slot == 3'd4) begin
            next_link_valid = current_end;
            next_link_data = {SUBTYPE_END, 172'd0};
        end
    end

    always @(posedge core_clk) begin
        if (!rst_n) begin
            link_valid <= 1'b0;
        end else begin
            link_valid <= next_link_valid;
        end
    end

    always @(posedge core_clk) begin
        link_kind <= next_link_kind;
        link_data <= next_link_data;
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
            assert (!(config_valid && running));
            assert (!(fifo_push && fifo_count == 4'd8));
            assert (!(pass_begin && running));
            assert (!(plan_now && exchange_due(next_count) && exchange_due(next_tail_count) &&
                      (next_phase == PHASE_BATCH || next_phase == PHASE_DRAIN)));
        end
        if (rst_n && checks_armed && running && next_link_valid) begin
            // frame slot 0 is for atom records alone during a pass
            assert ((slot == 3'd7) == !next_link_kind[1]);
        end
    end

endmodule
