module pia_sram_256x128 (
    input core_clk,
    input rst_n,
    input request,
    input write,
    input [7:0] address,
    input [127:0] write_data,
    output reg [127:0] read_data
);

    reg request_q;
    reg write_q;
    reg [7:0] address_q;
    wire [127:0] macro_out;

    // input registers, except the write data, which the users register
    // once for all four banks and present in the cycle after the request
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
    end

    fakeram_256x128 u_macro (
        .clk(core_clk),
        .ce_in(request_q),
        .we_in(write_q),
        .addr_in(address_q),
        .wd_in(write_data),
        .rd_out(macro_out)
    );

    // read data is valid only in the third cycle after the request
    always @(posedge core_clk) begin
        read_data <= macro_out;
    end

endmodule
