// Max-log marginalizer over the four slip states, two pipeline stages.
// The first stage finds, for every quadrant bit, the states that win max(B(s) + h(s)) and
// max(B(s) - h(s)) by comparing the bit's LLR terms with the column's pairwise belief
// differences, so no per-bit sum is formed before a compare. The second stage adds the
// winners' beliefs and LLR terms, which gives the effective LLR.
module ldpc_slip_marginalizer (
    input  wire         clk,
    input  wire [287:0] difference_copy,
    input  wire [19:0]  near_belief,
    input  wire [127:0] llr_early,
    input  wire [127:0] llr_late,
    output reg  [191:0] effective_llr
);

    // Pair (i, j) holds sat6(B(i) - B(j)) at 6 * (3i + (j > i ? j - 1 : j)), four copies of 72 bits.
    // Six bits are enough because the bit terms compared with it lie in -16 to 16.
    localparam integer D01 = 0;
    localparam integer D02 = 1;
    localparam integer D03 = 2;
    localparam integer D10 = 3;
    localparam integer D12 = 4;
    localparam integer D13 = 5;
    localparam integer D20 = 6;
    localparam integer D21 = 7;
    localparam integer D23 = 8;
    localparam integer D30 = 9;
    localparam integer D31 = 10;
    localparam integer D32 = 11;
    localparam integer LATE_COPIES = 4;

    // Beliefs floored at -16, state s at [5s + 4 : 5s]. A winning state is never below -16,
    // so the floor does not change the result.
    reg [20*LATE_COPIES-1:0] late_belief_copy;
    reg [63:0]               plus_state;
    reg [63:0]               minus_state;

    always @(posedge clk) begin
        late_belief_copy <= {LATE_COPIES{near_belief}};
    end

    genvar t;
    genvar q;
    generate
        for (t = 0; t < 16; t = t + 1) begin : g_symbol
            localparam integer COPY = t / 4;

            // Received quadrant LLRs a and b of the symbol, which are the halved Lam terms
            wire signed [5:0] a = {{2{llr_early[8*t+3]}}, llr_early[8*t+3:8*t]};
            wire signed [5:0] b = {{2{llr_early[8*t+7]}}, llr_early[8*t+7:8*t+4]};
            wire signed [5:0] twice_a = {a[4:0], 1'b0};
            wire signed [5:0] twice_b = {b[4:0], 1'b0};
            wire signed [5:0] a_plus_b = a + b;
            wire signed [5:0] a_minus_b = a - b;

            // Column differences
            wire signed [5:0] d01 = difference_copy[72*COPY+6*D01 +: 6];
            wire signed [5:0] d02 = difference_copy[72*COPY+6*D02 +: 6];
            wire signed [5:0] d03 = difference_copy[72*COPY+6*D03 +: 6];
            wire signed [5:0] d10 = difference_copy[72*COPY+6*D10 +: 6];
            wire signed [5:0] d12 = difference_copy[72*COPY+6*D12 +: 6];
            wire signed [5:0] d13 = difference_copy[72*COPY+6*D13 +: 6];
            wire signed [5:0] d20 = difference_copy[72*COPY+6*D20 +: 6];
            wire signed [5:0] d21 = difference_copy[72*COPY+6*D21 +: 6];
            wire signed [5:0] d23 = difference_copy[72*COPY+6*D23 +: 6];
            wire signed [5:0] d30 = difference_copy[72*COPY+6*D30 +: 6];
            wire signed [5:0] d31 = difference_copy[72*COPY+6*D31 +: 6];
            wire signed [5:0] d32 = difference_copy[72*COPY+6*D32 +: 6];

            // Winner compares. Bit 0 sees h = (a, b, -a, -b) over the states, so x = a and
            // y = b. Bit 1 sees (b, -a, -b, a), so x = b, y = -a, x - y = a + b and
            // x + y = -(a - b); its compares on -(a - b) turn round onto a - b.
            wire [11:0] compare_0;
            wire [11:0] compare_1;

            assign compare_0[0] = twice_a >= d20;
            assign compare_0[1] = twice_b >= d31;
            assign compare_0[2] = a_minus_b >= d10;
            assign compare_0[3] = a_plus_b >= d30;
            assign compare_0[4] = a_plus_b <= d21;
            assign compare_0[5] = a_minus_b <= d23;
            assign compare_0[6] = twice_a <= d02;
            assign compare_0[7] = twice_b <= d13;
            assign compare_0[8] = a_minus_b <= d01;
            assign compare_0[9] = a_plus_b <= d03;
            assign compare_0[10] = a_plus_b >= d12;
            assign compare_0[11] = a_minus_b >= d32;

            assign compare_1[0] = twice_b >= d20;
            assign compare_1[1] = twice_a <= d13;
            assign compare_1[2] = a_plus_b >= d10;
            assign compare_1[3] = a_minus_b <= d03;
            assign compare_1[4] = a_minus_b >= d12;
            assign compare_1[5] = a_plus_b <= d23;
            assign compare_1[6] = twice_b <= d02;
            assign compare_1[7] = twice_a >= d31;
            assign compare_1[8] = a_plus_b <= d01;
            assign compare_1[9] = a_minus_b >= d30;
            assign compare_1[10] = a_minus_b <= d21;
            assign compare_1[11] = a_plus_b >= d32;

            // Second-stage LLR terms
            wire signed [5:0] late_a = {{2{llr_late[8*t+3]}}, llr_late[8*t+3:8*t]};
            wire signed [5:0] late_b = {{2{llr_late[8*t+7]}}, llr_late[8*t+7:8*t+4]};
            wire signed [5:0] late_negative_a = -late_a;
            wire signed [5:0] late_negative_b = -late_b;

            for (q = 0; q < 2; q = q + 1) begin : g_bit
                localparam integer J = 2 * t + q;

                // Order of the compares: 0 over 2 and 1 over 3 in each pair, then the pair
                // winners 0 over 1, 0 over 3, 2 over 1 and 2 over 3; the plus set first.
                wire [11:0] compare = (q == 0) ? compare_0 : compare_1;
                wire plus_even_wins = compare[0] ? (compare[1] ? compare[2] : compare[3])
                                                 : (compare[1] ? compare[4] : compare[5]);
                wire minus_even_wins = compare[6] ? (compare[7] ? compare[8] : compare[9])
                                                  : (compare[7] ? compare[10] : compare[11]);

                always @(posedge clk) begin
                    plus_state[2*J+1] <= plus_even_wins ? !compare[0] : !compare[1];
                    plus_state[2*J] <= !plus_even_wins;
                    minus_state[2*J+1] <= minus_even_wins ? !compare[6] : !compare[7];
                    minus_state[2*J] <= !minus_even_wins;
                end

                // Second stage: (B(i+) + h(i+)) - (B(i-) - h(i-))
                wire [19:0] belief = late_belief_copy[20*(t/4) +: 20];
                wire signed [5:0] h0 = (q == 0) ? late_a : late_b;
                wire signed [5:0] h1 = (q == 0) ? late_b : late_negative_a;
                wire signed [5:0] h2 = (q == 0) ? late_negative_a : late_negative_b;
                wire signed [5:0] h3 = (q == 0) ? late_negative_b : late_a;
                wire [1:0] plus_index = plus_state[2*J+1:2*J];
                wire [1:0] minus_index = minus_state[2*J+1:2*J];
                reg signed [5:0] plus_term;
                reg signed [5:0] minus_term;
                reg [4:0] plus_belief_narrow;
                reg [4:0] minus_belief_narrow;

                always @(*) begin
                    case (plus_index)
                        2'd0: plus_term = h0;
                        2'd1: plus_term = h1;
                        2'd2: plus_term = h2;
                        default: plus_term = h3;
                    endcase
                end

                always @(*) begin
                    case (minus_index)
                        2'd0: minus_term = h0;
                        2'd1: minus_term = h1;
                        2'd2: minus_term = h2;
                        default: minus_term = h3;
                    endcase
                end

                always @(*) begin
                    case (plus_index)
                        2'd0: plus_belief_narrow = belief[4:0];
                        2'd1: plus_belief_narrow = belief[9:5];
                        2'd2: plus_belief_narrow = belief[14:10];
                        default: plus_belief_narrow = belief[19:15];
                    endcase
                end

                always @(*) begin
                    case (minus_index)
                        2'd0: minus_belief_narrow = belief[4:0];
                        2'd1: minus_belief_narrow = belief[9:5];
                        2'd2: minus_belief_narrow = belief[14:10];
                        default: minus_belief_narrow = belief[19:15];
                    endcase
                end

                wire signed [5:0] plus_belief = {plus_belief_narrow[4], plus_belief_narrow};
                wire signed [5:0] minus_belief = {minus_belief_narrow[4], minus_belief_narrow};

                // The result lies in -16 to 16, so six bits hold it without overflow
                always @(posedge clk) begin
                    effective_llr[6*J+5:6*J] <= plus_belief - minus_belief + plus_term + minus_term;
                end
            end
        end
    endgenerate

endmodule
