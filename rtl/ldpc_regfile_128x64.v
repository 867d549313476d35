// Registered wrapper of a 128 x 64 two-port register file
module ldpc_regfile_128x64 (
    input  wire        clk,
    input  wire        read_enable,
    input  wire [6:0]  read_address,
    output reg  [63:0] read_data,
    input  wire        write_enable,
    input  wire [6:0]  write_address,
    input  wire [63:0] write_data
);

    reg        read_enable_q;
    reg [6:0]  read_address_q;
    reg        read_pending;
    reg        write_enable_q;
    reg [6:0]  write_address_q;
    reg [63:0] write_data_q;
    wire [63:0] macro_read_data;

    // Input registers
    always @(posedge clk) begin
        read_enable_q <= read_enable;
        read_address_q <= read_address;
        write_enable_q <= write_enable;
        write_address_q <= write_address;
        write_data_q <= write_data;
    end

    fakeregfile_128x64 u_macro (
        .rdata_out (macro_read_data),
        .raddr_in  (read_address_q),
        .ren_in    (read_enable_q),
        .rclk      (clk),
        .waddr_in  (write_address_q),
        .wdata_in  (write_data_q),
        .wmask_in  ({64{1'b1}}),
        .wen_in    (write_enable_q),
        .wclk      (clk)
    );

    // Output register
    always @(posedge clk) begin
        read_pending <= read_enable_q;
        if (read_pending) begin
            read_data <= macro_read_data;
        end
    end

endmodule
