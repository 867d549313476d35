// Registered wrapper of a 64 x 256 single-port SRAM
module ldpc_ram_64x256 (
    input  wire         clk,
    input  wire         enable,
    input  wire         write_enable,
    input  wire [5:0]   address,
    input  wire [255:0] write_data,
    output reg  [255:0] read_data
);

    reg         enable_q;
    reg         write_enable_q;
    reg [5:0]   address_q;
    reg [255:0] write_data_q;
    reg         read_pending;
    wire [255:0] macro_read_data;

    // Input registers
    always @(posedge clk) begin
        enable_q <= enable;
        write_enable_q <= write_enable;
        address_q <= address;
        write_data_q <= write_data;
    end

    fakeram7_64x256 u_macro (
        .rd_out  (macro_read_data),
        .addr_in (address_q),
        .we_in   (write_enable_q),
        .wd_in   (write_data_q),
        .clk     (clk),
        .ce_in   (enable_q)
    );

    // Output register
    always @(posedge clk) begin
        read_pending <= enable_q & ~write_enable_q;
        if (read_pending) begin
            read_data <= macro_read_data;
        end
    end

endmodule
