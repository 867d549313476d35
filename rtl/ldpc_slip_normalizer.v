// Normalization of the raw slip metrics into the column's new belief, one pipeline stage.
// The raw metrics are divided by four first, rounding toward minus infinity, which keeps a
// belief soft while the evidence of a column's 32 quadrant bits still comes from a few
// slipped columns. All twelve ordered differences are then formed at once. Their signs pick
// the best state, lowest index on a tie, and each state's belief is its difference to the
// best one, floored at -2048. The same differences limited to six bits, and the beliefs
// floored at -16, are handed to the marginalizer.
module ldpc_slip_normalizer (
    input  wire         clk,
    // Bits 1:0 of each metric drop out of the division
    // verilator lint_off UNUSEDSIGNAL
    input  wire [47:0]  raw,
    // verilator lint_on UNUSEDSIGNAL
    output reg  [47:0]  belief,
    output reg  [19:0]  near_belief,
    output reg  [287:0] difference_copy
);

    localparam integer COPIES = 4;

    // Differences, pair (i, j) at 13 * (3i + (j > i ? j - 1 : j))
    wire [155:0] difference;
    wire [71:0]  limited;

    genvar i;
    genvar j;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_row
            for (j = 0; j < 4; j = j + 1) begin : g_column
                if (i != j) begin : g_pair
                    localparam integer P = 3 * i + ((j > i) ? j - 1 : j);

                    wire signed [11:0] raw_i = {{2{raw[12*i+11]}}, raw[12*i+11:12*i+2]};
                    wire signed [11:0] raw_j = {{2{raw[12*j+11]}}, raw[12*j+11:12*j+2]};
                    wire signed [12:0] pair = raw_i - raw_j;
                    wire               fits = (pair[12:5] == 8'h00) || (pair[12:5] == 8'hff);

                    assign difference[13*P+12:13*P] = pair;
                    assign limited[6*P+5:6*P] = fits ? pair[5:0] : {pair[12], {5{!pair[12]}}};
                end
            end
        end
    endgenerate

    // Best state from the signs of d01, d02, d03, d12, d13 and d23
    wire not_below_01 = !difference[13*0+12];
    wire not_below_02 = !difference[13*1+12];
    wire not_below_03 = !difference[13*2+12];
    wire not_below_12 = !difference[13*4+12];
    wire not_below_13 = !difference[13*5+12];
    wire not_below_23 = !difference[13*8+12];
    wire [3:0] best;

    assign best[0] = not_below_01 && not_below_02 && not_below_03;
    assign best[1] = !not_below_01 && not_below_12 && not_below_13;
    assign best[2] = !not_below_02 && !not_below_12 && not_below_23;
    assign best[3] = !not_below_03 && !not_below_13 && !not_below_23;

    // Belief of each state: its difference to the best, floored at -2048
    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_state
            reg [12:0] to_best;
            integer w;

            always @(*) begin
                to_best = 13'd0;
                for (w = 0; w < 4; w = w + 1) begin
                    if (w != s) begin
                        to_best = to_best | ({13{best[w]}} & difference[13*(3*s+((w > s) ? w - 1 : w)) +: 13]);
                    end
                end
            end

            wire below_floor = to_best[12] && !to_best[11];
            wire near = (to_best[12:4] == 9'h1ff) || (to_best == 13'd0);

            always @(posedge clk) begin
                belief[12*s+11:12*s] <= below_floor ? 12'h800 : to_best[11:0];
                near_belief[5*s+4:5*s] <= near ? to_best[4:0] : 5'b10000;
            end
        end
    endgenerate

    // Marginalizer copies
    always @(posedge clk) begin
        difference_copy <= {COPIES{limited}};
    end

endmodule
