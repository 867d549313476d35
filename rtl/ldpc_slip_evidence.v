// Evidence sums of the slip node, two pipeline stages.
// For every state and quadrant bit, |E + Lam_s| >> 1 is formed as a magnitude and a
// correction bit, so no carry-propagate step follows the absolute value, and groups of four
// are added at once. The second stage adds the eight group sums of each state and the two
// neighbour terms, which gives the raw metric of each state. In iterations 0 to 2 the
// neighbour sum of the half turn is -2048 instead, so that no column takes a half turn
// before the word has settled.
module ldpc_slip_evidence (
    input  wire         clk,
    input  wire         half_turn_barred,
    input  wire [223:0] error,
    input  wire [127:0] llr,
    input  wire [43:0]  previous_term,
    input  wire [43:0]  next_term,
    output reg  [47:0]  raw
);

    // Magnitudes and corrections, state s at [192s + 6j +: 6] and [32s + j]
    wire [767:0] magnitude;
    wire [127:0] correction;

    genvar j;
    genvar s;
    genvar g;
    generate
        for (j = 0; j < 32; j = j + 1) begin : g_bit
            localparam integer T = j / 2;
            localparam integer Q = j % 2;

            wire signed [6:0] a = {{3{llr[8*T+3]}}, llr[8*T+3:8*T]};
            wire signed [6:0] b = {{3{llr[8*T+7]}}, llr[8*T+7:8*T+4]};
            wire signed [6:0] negative_a = -a;
            wire signed [6:0] negative_b = -b;
            wire signed [6:0] half_error = {error[7*j+6], error[7*j+6:7*j+1]};
            wire              error_odd = error[7*j];

            for (s = 0; s < 4; s = s + 1) begin : g_state
                // Halved Lam_s of this bit: state order (a, b, -a, -b) for bit 0, (b, -a, -b, a) for bit 1
                wire signed [6:0] half_lam = (Q == 0) ? ((s == 0) ? a : (s == 1) ? b : (s == 2) ? negative_a : negative_b)
                                                      : ((s == 0) ? b : (s == 1) ? negative_a : (s == 2) ? negative_b : a);

                // With x = E + Lam_s and u = (E >> 1) + Lam_s / 2, |x| >> 1 is u when u >= 0 and ~u + !E[0] otherwise
                wire signed [6:0] halved_sum = half_error + half_lam;
                wire              negative = halved_sum[6];

                assign magnitude[192*s+6*j+5:192*s+6*j] = halved_sum[5:0] ^ {6{negative}};
                assign correction[32*s+j] = negative & !error_odd;
            end
        end

        for (s = 0; s < 4; s = s + 1) begin : g_tree
            reg [63:0] group_sum;

            // Groups of four bits, each at most 160
            for (g = 0; g < 8; g = g + 1) begin : g_group
                localparam integer BASE = 192 * s + 24 * g;
                localparam integer FLAG = 32 * s + 4 * g;

                wire [7:0] term_0 = {2'b00, magnitude[BASE+5:BASE]};
                wire [7:0] term_1 = {2'b00, magnitude[BASE+11:BASE+6]};
                wire [7:0] term_2 = {2'b00, magnitude[BASE+17:BASE+12]};
                wire [7:0] term_3 = {2'b00, magnitude[BASE+23:BASE+18]};
                wire [7:0] flag_0 = {7'd0, correction[FLAG]};
                wire [7:0] flag_1 = {7'd0, correction[FLAG+1]};
                wire [7:0] flag_2 = {7'd0, correction[FLAG+2]};
                wire [7:0] flag_3 = {7'd0, correction[FLAG+3]};

                always @(posedge clk) begin
                    group_sum[8*g+7:8*g] <= term_0 + term_1 + term_2 + term_3 + flag_0 + flag_1 + flag_2 + flag_3;
                end
            end

            // Neighbour sum, -1,020 to 0
            wire signed [11:0] previous = {previous_term[11*s+10], previous_term[11*s+10:11*s]};
            wire signed [11:0] next = {next_term[11*s+10], next_term[11*s+10:11*s]};
            reg signed [11:0]  neighbour_sum;

            always @(posedge clk) begin
                if (s == 2 && half_turn_barred) begin
                    neighbour_sum <= -12'sd2048;
                end else begin
                    neighbour_sum <= previous + next;
                end
            end

            // Raw metric, -2,048 to 1,280
            wire signed [11:0] group_0 = {4'b0000, group_sum[7:0]};
            wire signed [11:0] group_1 = {4'b0000, group_sum[15:8]};
            wire signed [11:0] group_2 = {4'b0000, group_sum[23:16]};
            wire signed [11:0] group_3 = {4'b0000, group_sum[31:24]};
            wire signed [11:0] group_4 = {4'b0000, group_sum[39:32]};
            wire signed [11:0] group_5 = {4'b0000, group_sum[47:40]};
            wire signed [11:0] group_6 = {4'b0000, group_sum[55:48]};
            wire signed [11:0] group_7 = {4'b0000, group_sum[63:56]};

            always @(posedge clk) begin
                raw[12*s+11:12*s] <= group_0 + group_1 + group_2 + group_3 + group_4 + group_5 + group_6 + group_7 + neighbour_sum;
            end
        end
    endgenerate

endmodule
