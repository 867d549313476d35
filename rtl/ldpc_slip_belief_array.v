// Previous-iteration beliefs of all 40 columns and their three-way read for the slip lead stage.
// The array is set to the initial belief in one cycle, or filled from the belief memory by
// shifting one word a cycle into row 39, so that word 0 ends in row 0 after 40 shifts.
// The lead column is decoded into registered one-hot selects. After the read, the beliefs of
// columns c - 1 and c + 1 are registered, and column c as pairwise differences and as its
// beliefs floored at -16, which is all the marginalizer needs.
module ldpc_slip_belief_array (
    input  wire         clk,
    input  wire [79:0]  initialize_copy,
    input  wire [79:0]  shift_copy,
    input  wire [47:0]  reload_word,
    input  wire [5:0]   lead_column,
    output reg  [47:0]  previous_belief,
    output reg  [47:0]  next_belief,
    output reg  [287:0] own_difference_copy,
    output reg  [19:0]  own_near_belief
);

    localparam integer ROWS = 40;
    localparam integer COPIES = 4;

    // Initial belief: 0 for state 0 and -2048 for states 1 to 3
    localparam [47:0] INITIAL_BELIEF = {12'h800, 12'h800, 12'h800, 12'h000};

    reg [48*ROWS-1:0] belief;

    // Storage, controlled per half row
    genvar r;
    genvar h;
    generate
        for (r = 0; r < ROWS; r = r + 1) begin : g_row
            wire [47:0] following;

            if (r == ROWS - 1) begin : g_last
                assign following = reload_word;
            end else begin : g_inner
                assign following = belief[48*r+95:48*r+48];
            end

            for (h = 0; h < 2; h = h + 1) begin : g_half
                localparam integer LOW = 48 * r + 24 * h;

                always @(posedge clk) begin
                    if (initialize_copy[2*r+h]) begin
                        belief[LOW+23:LOW] <= INITIAL_BELIEF[24*h+23:24*h];
                    end else if (shift_copy[2*r+h]) begin
                        belief[LOW+23:LOW] <= following[24*h+23:24*h];
                    end
                end
            end
        end
    endgenerate

    // Column selects, one copy per read and half word
    reg [6*ROWS-1:0] select_copy;
    integer c;
    integer k;

    always @(posedge clk) begin
        for (c = 0; c < ROWS; c = c + 1) begin
            select_copy[c] <= lead_column == c[5:0];
            select_copy[ROWS+c] <= lead_column == c[5:0];
            select_copy[2*ROWS+c] <= lead_column == c[5:0];
            select_copy[3*ROWS+c] <= lead_column == c[5:0];
            select_copy[4*ROWS+c] <= lead_column == c[5:0];
            select_copy[5*ROWS+c] <= lead_column == c[5:0];
        end
    end

    // Reads of columns c, c - 1 and c + 1; a missing neighbour reads as zero
    reg [47:0] own_read;
    reg [47:0] previous_read;
    reg [47:0] next_read;

    always @(*) begin
        own_read = 48'd0;
        previous_read = 48'd0;
        next_read = 48'd0;
        for (k = 0; k < ROWS; k = k + 1) begin
            own_read[23:0] = own_read[23:0] | ({24{select_copy[k]}} & belief[48*k +: 24]);
            own_read[47:24] = own_read[47:24] | ({24{select_copy[ROWS+k]}} & belief[48*k+24 +: 24]);
            if (k > 0) begin
                previous_read[23:0] = previous_read[23:0] | ({24{select_copy[2*ROWS+k]}} & belief[48*(k-1) +: 24]);
                previous_read[47:24] = previous_read[47:24] | ({24{select_copy[3*ROWS+k]}} & belief[48*(k-1)+24 +: 24]);
            end
            if (k < ROWS - 1) begin
                next_read[23:0] = next_read[23:0] | ({24{select_copy[4*ROWS+k]}} & belief[48*(k+1) +: 24]);
                next_read[47:24] = next_read[47:24] | ({24{select_copy[5*ROWS+k]}} & belief[48*(k+1)+24 +: 24]);
            end
        end
    end

    // Own pairwise differences, pair (i, j) at 6 * (3i + (j > i ? j - 1 : j)), limited to six bits
    wire [71:0] own_limited;

    genvar i;
    genvar j;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_own_row
            for (j = 0; j < 4; j = j + 1) begin : g_own_column
                if (i != j) begin : g_pair
                    localparam integer P = 3 * i + ((j > i) ? j - 1 : j);

                    wire signed [11:0] own_i = own_read[12*i+11:12*i];
                    wire signed [11:0] own_j = own_read[12*j+11:12*j];
                    wire signed [12:0] pair = own_i - own_j;
                    wire               fits = (pair[12:5] == 8'h00) || (pair[12:5] == 8'hff);

                    assign own_limited[6*P+5:6*P] = fits ? pair[5:0] : {pair[12], {5{!pair[12]}}};
                end
            end
        end
    endgenerate

    // Own beliefs floored at -16
    wire [19:0] own_near;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_own_state
            wire signed [11:0] own_s = own_read[12*s+11:12*s];

            assign own_near[5*s+4:5*s] = (own_s >= -12'sd16) ? own_s[4:0] : 5'b10000;
        end
    endgenerate

    always @(posedge clk) begin
        previous_belief <= previous_read;
        next_belief <= next_read;
        own_difference_copy <= {COPIES{own_limited}};
        own_near_belief <= own_near;
    end

endmodule
