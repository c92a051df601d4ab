module pia_top (
    input core_clk,
    input rst_n,

    input halo_in_valid,
    output halo_in_ready,
    input [127:0] halo_in_data,
    output halo_out_valid,
    input halo_out_ready,
    output [127:0] halo_out_data,

    input mesh_eb_in_valid,
    input [127:0] mesh_eb_in_data,
    output mesh_eb_out_valid,
    output [127:0] mesh_eb_out_data,
    input mesh_wb_in_valid,
    input [127:0] mesh_wb_in_data,
    output mesh_wb_out_valid,
    output [127:0] mesh_wb_out_data,

    input scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input [5:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [5:0] scan_out
);

    localparam FEEDER_STAGES = 2;
    localparam ANSWER_DEPTH = 7;

    // the port register resets the tiles and one more stage resets the top
    reg port_rst_n;
    reg core_rst_n;

    always @(posedge core_clk) begin
        port_rst_n <= rst_n;
        core_rst_n <= port_rst_n;
    end

    // halo port and command path
    wire command_valid;
    wire [127:0] command_data;
    wire command_pop;
    wire answer_reserve;
    wire answer_credit;
    wire [2:0] answer_slot;
    wire answer_push;
    wire [2:0] answer_entry;
    wire [127:0] answer_data;
    wire position_answer_push;
    wire [2:0] position_answer_entry;
    wire [127:0] position_answer;

    pia_halo_port #(
        .ANSWER_DEPTH(ANSWER_DEPTH)
    ) u_halo_port (
        .core_clk(core_clk),
        .port_rst_n(port_rst_n),
        .rst_n(core_rst_n),
        .halo_in_valid(halo_in_valid),
        .halo_in_ready(halo_in_ready),
        .halo_in_data(halo_in_data),
        .halo_out_valid(halo_out_valid),
        .halo_out_ready(halo_out_ready),
        .halo_out_data(halo_out_data),
        .command_valid(command_valid),
        .command_data(command_data),
        .command_pop(command_pop),
        .answer_reserve(answer_reserve),
        .answer_credit(answer_credit),
        .answer_slot(answer_slot),
        .answer_push(answer_push),
        .answer_entry(answer_entry),
        .answer_data(answer_data),
        .position_answer_push(position_answer_push),
        .position_answer_entry(position_answer_entry),
        .position_answer(position_answer)
    );

    wire parameter_write;
    wire [7:0] parameter_select;
    wire [23:0] parameter_value;
    wire range_write;
    wire [5:0] range_entry;
    wire [20:0] range_value;
    wire table_write;
    wire [1:0] table_bank;
    wire [4:0] table_segment;
    wire [47:0] table_row;
    wire row_write;
    wire [4:0] row_segment;
    wire [45:0] row_data;
    wire [3:0] sequencer_position_request;
    wire sequencer_position_write;
    wire [7:0] sequencer_position_address;
    wire [63:0] sequencer_position_data;
    wire op_valid;
    wire [2:0] op_type;
    wire [9:0] op_index;
    wire [95:0] op_value;
    wire op_ready;
    wire collector_idle;
    wire pass_done;
    wire collector_answer_valid;
    wire [9:0] collector_answer_index;
    wire [126:0] collector_answer_word;
    wire pass_start;
    wire pass_force;
    wire pass_active;

    wire [2:0] fp_shift;
    wire [10:0] n_local;
    wire [5:0] range_read_entry;
    wire [20:0] range_read_value;
    wire config_item_valid;
    wire [175:0] config_item_data;

    wire [255:0] position_read_data;
    wire [511:0] force_read_data;

    pia_sequencer #(
        .ANSWER_DEPTH(ANSWER_DEPTH)
    ) u_sequencer (
        .core_clk(core_clk),
        .rst_n(core_rst_n),
        .command_valid(command_valid),
        .command_data(command_data),
        .command_pop(command_pop),
        .answer_reserve(answer_reserve),
        .answer_credit(answer_credit),
        .answer_slot(answer_slot),
        .answer_push(answer_push),
        .answer_entry(answer_entry),
        .answer_data(answer_data),
        .position_answer_push(position_answer_push),
        .position_answer_entry(position_answer_entry),
        .position_answer(position_answer),
        .parameter_write(parameter_write),
        .parameter_select(parameter_select),
        .parameter_value(parameter_value),
        .range_write(range_write),
        .range_entry(range_entry),
        .range_value(range_value),
        .table_write(table_write),
        .table_bank(table_bank),
        .table_segment(table_segment),
        .table_row(table_row),
        .n_local(n_local),
        .row_write(row_write),
        .row_segment(row_segment),
        .row_data(row_data),
        .position_request(sequencer_position_request),
        .position_write(sequencer_position_write),
        .position_address(sequencer_position_address),
        .position_write_data(sequencer_position_data),
        .position_read_data(position_read_data),
        .op_valid(op_valid),
        .op_type(op_type),
        .op_index(op_index),
        .op_value(op_value),
        .op_ready(op_ready),
        .collector_idle(collector_idle),
        .pass_done(pass_done),
        .collector_answer_valid(collector_answer_valid),
        .collector_answer_index(collector_answer_index),
        .collector_answer_word(collector_answer_word),
        .pass_start(pass_start),
        .pass_force(pass_force),
        .pass_active(pass_active)
    );

    pia_config u_config (
        .core_clk(core_clk),
        .rst_n(core_rst_n),
        .parameter_write(parameter_write),
        .parameter_select(parameter_select),
        .parameter_value(parameter_value),
        .range_write(range_write),
        .range_entry(range_entry),
        .range_value(range_value),
        .table_write(table_write),
        .table_bank(table_bank),
        .table_segment(table_segment),
        .table_row(table_row),
        .fp_shift(fp_shift),
        .n_local(n_local),
        .range_read_entry(range_read_entry),
        .range_read_value(range_read_value),
        .item_valid(config_item_valid),
        .item_data(config_item_data)
    );

    // injector
    wire injector_busy;
    wire [3:0] injector_position_request;
    wire [7:0] injector_position_address;
    wire [3:0] injector_force_request;
    wire [7:0] injector_force_address;
    wire [3:0] force_busy_now;
    wire [3:0] force_busy_ahead;
    wire inject_valid;
    wire [1:0] inject_kind;
    wire [175:0] inject_data;
    wire [63:0] force_read_fprime = {force_read_data[510:495], force_read_data[382:367],
                                     force_read_data[254:239], force_read_data[126:111]};

    pia_injector u_injector (
        .core_clk(core_clk),
        .rst_n(core_rst_n),
        .start(pass_start),
        .force_pass(pass_force),
        .n_local(n_local),
        .busy(injector_busy),
        .range_read_entry(range_read_entry),
        .range_read_value(range_read_value),
        .config_valid(config_item_valid),
        .config_data(config_item_data),
        .position_request(injector_position_request),
        .position_address(injector_position_address),
        .position_read_data(position_read_data),
        .force_request(injector_force_request),
        .force_address(injector_force_address),
        .force_read_fprime(force_read_fprime),
        .force_busy_now(force_busy_now),
        .force_busy_ahead(force_busy_ahead),
        .link_valid(inject_valid),
        .link_kind(inject_kind),
        .link_data(inject_data)
    );

    // tile row
    wire [8:0] rec_valid;
    wire [17:0] rec_kind;
    // the collector ignores part of what leaves tile 7
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1583:0] rec_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [8:0] eb_valid;
    wire [1151:0] eb_data;
    wire [8:0] wb_valid;
    wire [1151:0] wb_data;
    wire [35:0] scan_chain;

    pia_feeder #(
        .STAGES(FEEDER_STAGES)
    ) u_feeder_west (
        .core_clk(core_clk),
        .rst_n(core_rst_n),
        .in_valid(inject_valid),
        .in_kind(inject_kind),
        .in_data(inject_data),
        .out_valid(rec_valid[0]),
        .out_kind(rec_kind[1:0]),
        .out_data(rec_data[175:0])
    );

    assign eb_valid[0] = mesh_eb_in_valid;
    assign eb_data[127:0] = mesh_eb_in_data;
    assign wb_valid[8] = mesh_wb_in_valid;
    assign wb_data[1151:1024] = mesh_wb_in_data;
    assign scan_chain[3:0] = scan_in[3:0];

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_tile
            pia_tile u_tile (
                .core_clk(core_clk),
                .rst_n(port_rst_n),
                .scan_en(scan_en),
                .rec_in_valid(rec_valid[k]),
                .rec_in_kind(rec_kind[2*k +: 2]),
                .rec_in_data(rec_data[176*k +: 176]),
                .rec_out_valid(rec_valid[k+1]),
                .rec_out_kind(rec_kind[2*(k+1) +: 2]),
                .rec_out_data(rec_data[176*(k+1) +: 176]),
                .mesh_eb_in_valid(eb_valid[k]),
                .mesh_eb_in_data(eb_data[128*k +: 128]),
                .mesh_eb_out_valid(eb_valid[k+1]),
                .mesh_eb_out_data(eb_data[128*(k+1) +: 128]),
                .mesh_wb_in_valid(wb_valid[k+1]),
                .mesh_wb_in_data(wb_data[128*(k+1) +: 128]),
                .mesh_wb_out_valid(wb_valid[k]),
                .mesh_wb_out_data(wb_data[128*k +: 128]),
                .scan_in(scan_chain[4*k +: 4]),
                .scan_out(scan_chain[4*(k+1) +: 4])
            );
        end
    endgenerate

    pia_mesh_port u_mesh_port_east (
        .core_clk(core_clk),
        .in_valid(eb_valid[8]),
        .in_data(eb_data[1151:1024]),
        .out_valid(mesh_eb_out_valid),
        .out_data(mesh_eb_out_data)
    );

    pia_mesh_port u_mesh_port_west (
        .core_clk(core_clk),
        .in_valid(wb_valid[0]),
        .in_data(wb_data[127:0]),
        .out_valid(mesh_wb_out_valid),
        .out_data(mesh_wb_out_data)
    );

    // scan chains are stitched after placement
    assign scan_out[3:0] = scan_chain[35:32];
    assign scan_out[5:4] = 2'b00;

    // only the fields that the collector uses travel back
    wire return_valid;
    wire [1:0] return_kind;
    wire [110:0] return_data;

    pia_feeder #(
        .STAGES(FEEDER_STAGES),
        .WIDTH(111)
    ) u_feeder_east (
        .core_clk(core_clk),
        .rst_n(core_rst_n),
        .in_valid(rec_valid[8]),
        .in_kind(rec_kind[17:16]),
        .in_data({rec_data[1583:1580], rec_data[1533], rec_data[1529:1520], rec_data[1503:1408]}),
        .out_valid(return_valid),
        .out_kind(return_kind),
        .out_data(return_data)
    );

    // collector and F' evaluator
    wire [3:0] collector_read_request;
    wire [7:0] collector_read_address;
    wire [3:0] collector_write_request;
    wire [7:0] collector_write_address;
    wire [127:0] collector_write_data;
    wire rho_valid;
    wire [9:0] rho_index;
    wire [23:0] rho_value;
    wire fprime_valid;
    wire [9:0] fprime_index;
    wire [15:0] fprime_value;

    pia_collector u_collector (
        .core_clk(core_clk),
        .rst_n(core_rst_n),
        .pass_active(pass_active),
        .link_valid(return_valid),
        .link_kind(return_kind),
        .link_subtype(return_data[110:107]),
        .link_result(return_data[106]),
        .link_index(return_data[105:96]),
        .link_value(return_data[95:0]),
        .op_valid(op_valid),
        .op_type(op_type),
        .op_index(op_index),
        .op_value(op_value),
        .op_ready(op_ready),
        .fprime_valid(fprime_valid),
        .fprime_index(fprime_index),
        .fprime_value(fprime_value),
        .force_busy_now(force_busy_now),
        .force_busy_ahead(force_busy_ahead),
        .read_request(collector_read_request),
        .read_address(collector_read_address),
        .write_request(collector_write_request),
        .write_address(collector_write_address),
        .write_data(collector_write_data),
        .force_read_data(force_read_data),
        .answer_valid(collector_answer_valid),
        .answer_index(collector_answer_index),
        .answer_word(collector_answer_word),
        .rho_valid(rho_valid),
        .rho_index(rho_index),
        .rho_value(rho_value),
        .pass_done(pass_done),
        .idle(collector_idle)
    );

    wire table_request;
    wire table_write_enable;
    wire [4:0] table_address;
    wire [45:0] table_write_data;
    wire [45:0] table_read_data;

    pia_fprime u_fprime (
        .core_clk(core_clk),
        .rst_n(core_rst_n),
        .fp_shift(fp_shift),
        .rho_valid(rho_valid),
        .rho_index(rho_index),
        .rho_value(rho_value),
        .row_write(row_write),
        .row_segment(row_segment),
        .row_data(row_data),
        .table_request(table_request),
        .table_write(table_write_enable),
        .table_address(table_address),
        .table_write_data(table_write_data),
        .table_read_data(table_read_data),
        .fprime_valid(fprime_valid),
        .fprime_index(fprime_index),
        .fprime_value(fprime_value)
    );

    // memories
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire position_request = injector_busy ? injector_position_request[b] : sequencer_position_request[b];
            wire [7:0] position_address = injector_busy ? injector_position_address : sequencer_position_address;

            pia_sram_256x64 u_positions (
                .core_clk(core_clk),
                .rst_n(core_rst_n),
                .request(position_request),
                .write(!injector_busy && sequencer_position_write),
                .address(position_address),
                .write_data(sequencer_position_data),
                .read_data(position_read_data[64*b +: 64])
            );

            // the injector's read wins, the collector never asks for that bank in the same cycle
            wire force_inject = injector_force_request[b];
            wire force_write = collector_write_request[b];
            wire [7:0] force_address = force_inject ? injector_force_address :
                                       (force_write ? collector_write_address : collector_read_address);

            pia_sram_256x128 u_forces (
                .core_clk(core_clk),
                .rst_n(core_rst_n),
                .request(force_inject || force_write || collector_read_request[b]),
                .write(!force_inject && force_write),
                .address(force_address),
                .write_data(collector_write_data),
                .read_data(force_read_data[128*b +: 128])
            );
        end
    endgenerate

    pia_sram_32x46 u_fprime_table (
        .core_clk(core_clk),
        .rst_n(core_rst_n),
        .request(table_request),
        .write(table_write_enable),
        .address(table_address),
        .write_data(table_write_data),
        .read_data(table_read_data)
    );

    // checks run once reset has been seen, because registers power up arbitrary
    reg checks_armed = 1'b0;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    // checks
    always @(posedge core_clk) begin
        if (core_rst_n && checks_armed) begin
            assert (!(injector_busy && (sequencer_position_request != 4'b0000)));
        end
    end

endmodule
