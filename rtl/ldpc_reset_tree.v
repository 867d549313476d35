// Reset distribution from the rst_n pin to the units.
// rst_n is registered once at the pin, then copied through a middle level into
// LEAVES leaf registers, so that every register of the tree drives at most 32
// sinks and every leaf releases at the same edge. reset_done follows the tree
// by a separate chain that rst_n clears at once and that rises one cycle after
// the leaves have released.
module ldpc_reset_tree #(
    parameter integer LEAVES = 8
) (
    input  wire              clk,
    input  wire              rst_n,
    output wire [LEAVES-1:0] reset_leaf,
    output reg               reset_done,
    output wire              reset_pin
);

    localparam integer FANOUT = 32;
    localparam integer MIDDLE = (LEAVES + FANOUT - 1) / FANOUT;

    // The pin register also feeds the release chain, so the middle level may
    // hold at most FANOUT - 1 copies.
    generate
        if (LEAVES < 1 || MIDDLE > FANOUT - 1) begin : g_leaf_count_check
            ldpc_reset_tree_leaf_count_out_of_range u_leaf_count_check ();
        end
    endgenerate

    reg              pin_reset;
    reg [MIDDLE-1:0] reset_middle_copy;
    reg [LEAVES-1:0] reset_leaf_copy;
    reg [1:0]        release_stage;

    // Pin register
    always @(posedge clk) begin
        pin_reset <= ~rst_n;
    end

    // Middle level
    always @(posedge clk) begin
        reset_middle_copy <= {MIDDLE{pin_reset}};
    end

    // Leaves, shared evenly among the middle copies
    genvar leaf;
    generate
        for (leaf = 0; leaf < LEAVES; leaf = leaf + 1) begin : g_leaf
            always @(posedge clk) begin
                reset_leaf_copy[leaf] <= reset_middle_copy[leaf * MIDDLE / LEAVES];
            end
        end
    endgenerate

    assign reset_leaf = reset_leaf_copy;

    // Release chain
    // Each stage ANDs in rst_n so that a single low edge clears the whole chain.
    always @(posedge clk) begin
        release_stage[0] <= rst_n & ~pin_reset;
        release_stage[1] <= rst_n & release_stage[0];
        reset_done <= rst_n & release_stage[1];
    end

    assign reset_pin = rst_n;

endmodule
