// Behavioral model of the kit's 64 x 64 two-port register file macro
module fakeregfile_64x64 (
    output reg  [63:0] rdata_out,
    input  wire [5:0]  raddr_in,
    input  wire        ren_in,
    input  wire        rclk,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    input  wire        wen_in,
    input  wire        wclk
);

    reg [63:0] memory [0:63];
    reg [63:0] scramble = 64'd0;

    // A read that meets a write on one address returns the old word.
    // After an edge without a read the word is unknown, as in the kit's own
    // Verilog model. A two-state simulator turns X into a constant, so a count
    // is mixed in to give a new word at every such edge.
    always @(posedge rclk) begin
        scramble <= scramble + 64'h9e37_79b9_7f4a_7c15;
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end else begin
            rdata_out <= (scramble ^ (scramble >> 29)) ^ {64{1'bx}};
        end
    end

    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

endmodule
