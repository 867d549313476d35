// Eight check-node lanes behind one clock gate, with local copies of the lane controls
module ldpc_lane_group #(
    parameter integer GROUP = 0
) (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         lane_active,

    input  wire         state_load_valid,
    input  wire [3:0]   state_load_word,
    input  wire [63:0]  state_data,

    input  wire         old_advance,
    input  wire [4:0]   old_slot,
    input  wire         old_zero,
    input  wire         edge_upper,
    input  wire [7:0]   edge_lower_signs,
    input  wire [7:0]   edge_upper_signs,
    input  wire [55:0]  posterior,
    output wire [47:0]  q,

    input  wire         minimum_valid,
    input  wire         minimum_restart,
    input  wire [4:0]   minimum_slot,

    input  wire         store_valid,
    input  wire [3:0]   store_word,
    output wire [63:0]  store_data,

    input  wire [4:0]   write_slot,
    input  wire [47:0]  delayed_q,
    output wire [55:0]  posterior_new
);

    localparam integer LANES = 8;
    localparam integer PAIRS = 4;
    localparam integer LOW_WORD = 2 * GROUP;
    localparam integer HIGH_WORD = 2 * GROUP + 1;

    reg       active_copy;
    reg       load_low_copy;
    reg       load_high_copy;
    reg       advance_copy;
    reg       old_zero_copy;
    reg [4:0] old_slot_copy;
    reg       edge_upper_copy;
    reg       minimum_valid_copy;
    reg       minimum_restart_copy;
    reg [4:0] minimum_slot_copy;
    reg       store_low_copy;
    reg       store_high_copy;
    reg [4:0] write_slot_copy;
    wire      gated_clk;
    wire [15:0] final_state [0:LANES-1];
    wire [15:0] store_state [0:LANES-1];

    // Group copies of the lane controls
    // Controls that enable whole state registers arrive one cycle early and are copied again
    // per pair of lanes or per lane below, so that no copy drives more than 32 flops.
    always @(posedge clk) begin
        active_copy <= lane_active;
        load_low_copy <= state_load_valid & (state_load_word == LOW_WORD[3:0]);
        load_high_copy <= state_load_valid & (state_load_word == HIGH_WORD[3:0]);
        advance_copy <= old_advance;
        old_zero_copy <= old_zero;
        old_slot_copy <= old_slot;
        edge_upper_copy <= edge_upper;
        minimum_valid_copy <= minimum_valid;
        minimum_restart_copy <= minimum_restart;
        minimum_slot_copy <= minimum_slot;
        store_low_copy <= store_valid & (store_word == LOW_WORD[3:0]);
        store_high_copy <= store_valid & (store_word == HIGH_WORD[3:0]);
        write_slot_copy <= write_slot;
    end

    ldpc_clock_gate u_lane_clock_gate (
        .clk         (clk),
        .enable      (active_copy),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Lane pairs
    genvar p;
    genvar i;
    generate
        for (p = 0; p < PAIRS; p = p + 1) begin : g_pair
            reg zero_copy;
            reg valid_copy;
            reg restart_copy;
            reg store_copy;

            always @(posedge clk) begin
                zero_copy <= old_zero_copy;
                valid_copy <= minimum_valid_copy;
                restart_copy <= minimum_restart_copy;
                store_copy <= (p < PAIRS / 2) ? store_low_copy : store_high_copy;
            end

            for (i = 2 * p; i < 2 * p + 2; i = i + 1) begin : g_lane
                localparam integer WORD_LANE = i % 4;
                reg  load_lane_copy;
                reg  advance_lane_copy;
                wire edge_sign = edge_upper_copy ? edge_upper_signs[i] : edge_lower_signs[i];

                // Lane copies
                always @(posedge clk) begin
                    load_lane_copy <= (i < LANES / 2) ? load_low_copy : load_high_copy;
                    advance_lane_copy <= advance_copy;
                end

                ldpc_check_lane u_lane (
                    .clk             (gated_clk),
                    .state_load      (load_lane_copy),
                    .state_word      (state_data[16 * WORD_LANE +: 16]),
                    .advance         (advance_lane_copy),
                    .old_slot        (old_slot_copy),
                    .old_zero        (zero_copy),
                    .edge_sign       (edge_sign),
                    .posterior       (posterior[7 * i +: 7]),
                    .q               (q[6 * i +: 6]),
                    .minimum_valid   (valid_copy),
                    .minimum_restart (restart_copy),
                    .minimum_slot    (minimum_slot_copy),
                    .final_state     (final_state[i]),
                    .write_slot      (write_slot_copy),
                    .delayed_q       (delayed_q[6 * i +: 6]),
                    .posterior_new   (posterior_new[7 * i +: 7])
                );

                assign store_state[i] = {16{store_copy}} & final_state[i];
            end
        end
    endgenerate

    // Store word, from the half of the group that holds it
    assign store_data = {store_state[3], store_state[2], store_state[1], store_state[0]}
                      | {store_state[7], store_state[6], store_state[5], store_state[4]};

endmodule
