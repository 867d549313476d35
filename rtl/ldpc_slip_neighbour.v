// Neighbour term of the slip node for one adjacent column, four pipeline stages.
// For each state s the term is the best of B(s), the better adjacent state less one
// penalty, and the opposite state less two penalties. A missing neighbour arrives as an
// all-zero belief, which gives a zero term.
module ldpc_slip_neighbour (
    input  wire        clk,
    input  wire [47:0] belief,
    input  wire [7:0]  penalty,
    output reg  [43:0] term
);

    wire signed [11:0] belief_0 = belief[11:0];
    wire signed [11:0] belief_1 = belief[23:12];
    wire signed [11:0] belief_2 = belief[35:24];
    wire signed [11:0] belief_3 = belief[47:36];
    wire signed [12:0] single_penalty = {5'b00000, penalty};
    wire signed [12:0] double_penalty = {4'b0000, penalty, 1'b0};

    // Stage 1: pair maxima
    reg signed [11:0] even_best;
    reg signed [11:0] odd_best;
    reg [47:0]        near_1;

    always @(posedge clk) begin
        even_best <= (belief_0 >= belief_2) ? belief_0 : belief_2;
        odd_best <= (belief_1 >= belief_3) ? belief_1 : belief_3;
        near_1 <= belief;
    end

    // Stage 2: adjacent states, which are the odd pair for an even state and the reverse
    reg signed [12:0] adjacent_even;
    reg signed [12:0] adjacent_odd;
    reg [47:0]        near_2;

    wire signed [12:0] even_wide = {even_best[11], even_best};
    wire signed [12:0] odd_wide = {odd_best[11], odd_best};

    always @(posedge clk) begin
        adjacent_even <= odd_wide - single_penalty;
        adjacent_odd <= even_wide - single_penalty;
        near_2 <= near_1;
    end

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_state
            wire signed [12:0] opposite = {belief[12*((s+2)%4)+11], belief[12*((s+2)%4)+11:12*((s+2)%4)]};
            wire signed [12:0] near = {near_2[12*s+11], near_2[12*s+11:12*s]};
            wire signed [12:0] adjacent = (s % 2 == 0) ? adjacent_even : adjacent_odd;
            reg signed [12:0]  far_1;
            reg signed [12:0]  far_2;
            reg signed [12:0]  far_3;
            reg signed [12:0]  closer_3;

            // Stages 1 and 2: opposite state
            always @(posedge clk) begin
                far_1 <= opposite - double_penalty;
                far_2 <= far_1;
            end

            // Stage 3: own state against adjacent
            always @(posedge clk) begin
                closer_3 <= (near >= adjacent) ? near : adjacent;
                far_3 <= far_2;
            end

            // Stage 4: against the opposite state; the result lies in -510 to 0
            always @(posedge clk) begin
                term[11*s+10:11*s] <= (closer_3 >= far_3) ? closer_3[10:0] : far_3[10:0];
            end
        end
    endgenerate

endmodule
