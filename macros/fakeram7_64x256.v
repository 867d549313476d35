// Behavioral model of the kit's 64 x 256 single-port SRAM macro
module fakeram7_64x256 (
    output reg  [255:0] rd_out,
    input  wire [5:0]   addr_in,
    input  wire         we_in,
    input  wire [255:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [255:0] memory [0:63];
    reg [63:0]  scramble = 64'd0;
    wire [63:0] noise = scramble ^ (scramble >> 29);

    // After an edge without a read the word is unknown. The kit's models of its
    // other SRAMs give X while ce_in is low, and a write is treated the same way
    // because nothing in the kit promises read data then. A two-state simulator
    // turns X into a constant, so a count is mixed in to give a new word at every
    // such edge.
    always @(posedge clk) begin
        scramble <= scramble + 64'h9e37_79b9_7f4a_7c15;
        if (ce_in && !we_in) begin
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= {4{noise}} ^ {256{1'bx}};
        end
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
    end

endmodule
