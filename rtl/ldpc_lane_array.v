// The 64 check-node lanes in eight gated groups
module ldpc_lane_array (
    input  wire          clk,
    input  wire          scan_en,
    input  wire          lane_active,

    input  wire          state_load_valid,
    input  wire [3:0]    state_load_word,
    input  wire [63:0]   state_data,

    input  wire          old_advance,
    input  wire [4:0]    old_slot,
    input  wire          old_zero,
    input  wire          edge_upper,
    input  wire [63:0]   edge_lower_signs,
    input  wire [63:0]   edge_upper_signs,
    input  wire [447:0]  posterior,
    output wire [383:0]  q,
    output wire [63:0]   q_signs,

    input  wire          minimum_valid,
    input  wire          minimum_restart,
    input  wire [4:0]    minimum_slot,

    input  wire          store_valid,
    input  wire [3:0]    store_word,
    output wire [63:0]   store_data,

    input  wire [4:0]    write_slot,
    input  wire [383:0]  delayed_q,
    output wire [447:0]  posterior_new
);

    localparam integer GROUPS = 8;

    wire [63:0] group_store [0:GROUPS-1];

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : g_group
            ldpc_lane_group #(
                .GROUP (g)
            ) u_lane_group (
                .clk              (clk),
                .scan_en          (scan_en),
                .lane_active      (lane_active),
                .state_load_valid (state_load_valid),
                .state_load_word  (state_load_word),
                .state_data       (state_data),
                .old_advance      (old_advance),
                .old_slot         (old_slot),
                .old_zero         (old_zero),
                .edge_upper       (edge_upper),
                .edge_lower_signs (edge_lower_signs[8 * g +: 8]),
                .edge_upper_signs (edge_upper_signs[8 * g +: 8]),
                .posterior        (posterior[56 * g +: 56]),
                .q                (q[48 * g +: 48]),
                .minimum_valid    (minimum_valid),
                .minimum_restart  (minimum_restart),
                .minimum_slot     (minimum_slot),
                .store_valid      (store_valid),
                .store_word       (store_word),
                .store_data       (group_store[g]),
                .write_slot       (write_slot),
                .delayed_q        (delayed_q[48 * g +: 48]),
                .posterior_new    (posterior_new[56 * g +: 56])
            );
        end
    endgenerate

    // Edge signs of the new Q words
    genvar r;
    generate
        for (r = 0; r < 64; r = r + 1) begin : g_sign
            assign q_signs[r] = q[6 * r + 5];
        end
    endgenerate

    // Store word, from the group that holds it
    assign store_data = group_store[0] | group_store[1] | group_store[2] | group_store[3]
                      | group_store[4] | group_store[5] | group_store[6] | group_store[7];

endmodule
