module pia_sram_32x46 (
    input core_clk,
    input rst_n,
    input request,
    input write,
    input [4:0] address,
    input [45:0] write_data,
    output reg [45:0] read_data
);

    reg request_q;
    reg write_q;
    reg [4:0] address_q;
    reg [45:0] write_data_q;
    wire [45:0] macro_out;

    // input registers
    always @(posedge core_clk) begin
        if (!rst_n) begin
            request_q <= 1'b0;
            write_q <= 1'b0;
        end else begin
            request_q <= request;
            write_q <= write;
        end
    end

    always @(posedge core_clk) begin
        address_q <= address;
        write_data_q <= write_data;
    end

    fakeram_32x46 u_macro (
        .clk(core_clk),
        .ce_in(request_q),
        .we_in(write_q),
        .addr_in(address_q),
        .wd_in(write_data_q),
        .rd_out(macro_out)
    );

    // read data is valid only in the third cycle after the request
    always @(posedge core_clk) begin
        read_data <= macro_out;
    end

endmodule
