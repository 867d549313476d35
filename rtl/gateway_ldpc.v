// Gateway-LDPC decoder engine with its I/O units, slip unit, sequencer, lanes, shifters and memories
module gateway_ldpc #(
    parameter integer LANES = 64
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [1:0]   in_type,
    input  wire [255:0] in_data,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [1:0]   out_type,
    output wire         out_last,
    output wire [63:0]  out_data,

    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // verilator lint_off UNUSEDPARAM
    `include "ldpc_params.vh"
    // verilator lint_on UNUSEDPARAM

    // Only the 64-lane engine is built, so any other LANES value stops elaboration at this
    // module, which does not exist.
    generate
        if (LANES != 64) begin : g_lane_count_check
            ldpc_lane_count_must_be_64 u_lane_count_check ();
        end
    endgenerate

    // The sequencer's pipelines are laid out for these depths, so other values stop here too.
    generate
        if (SLIP_LEAD != 3 || SLIP_CYCLES != 9 || ESTIMATE_CYCLES != 4 || MEMORY_READ_CYCLES != 2) begin : g_depth_check
            ldpc_sequencer_depth_mismatch u_depth_check ();
        end
    endgenerate

    // Scan chains are stitched in the layout
    assign scan_out = 16'd0;

    // Reset leaves, one per unit instance
    localparam integer LEAF_LOADER = 0;
    localparam integer LEAF_PACKER = 1;
    localparam integer LEAF_SLIP = 2;
    localparam integer LEAF_SEQUENCER = 3;
    localparam integer LEAF_READ = 4;
    localparam integer LEAF_WRITEBACK = 5;
    localparam integer RESET_LEAVES = 6;

    wire [RESET_LEAVES-1:0] reset_leaf;
    wire                    reset_done;
    wire                    reset_pin;

    ldpc_reset_tree #(
        .LEAVES (RESET_LEAVES)
    ) u_reset_tree (
        .clk        (clk),
        .rst_n      (rst_n),
        .reset_leaf (reset_leaf),
        .reset_done (reset_done),
        .reset_pin  (reset_pin)
    );

    // Input loader and LLR banks
    wire         load_valid;
    wire         load_bank;
    wire [5:0]   load_column;
    wire [255:0] load_data;
    wire         codeword_ready;
    wire         codeword_bank;
    wire [7:0]   codeword_penalty;
    wire         codeword_slip_enable;
    wire         codeword_take;
    wire         decode_release;
    wire         request_valid;
    wire [2:0]   request_tag;
    wire [15:0]  request_discards;
    wire [7:0]   request_penalty;
    wire         request_slip_enable;
    wire         request_free;
    wire         llr_read_valid;
    wire         llr_read_bank;
    wire [5:0]   llr_read_column;
    wire [255:0] llr_read_data;

    ldpc_input_loader u_loader (
        .clk                  (clk),
        .reset                (reset_leaf[LEAF_LOADER]),
        .reset_pin            (reset_pin),
        .reset_done           (reset_done),
        .in_valid             (in_valid),
        .in_ready             (in_ready),
        .in_type              (in_type),
        .in_data              (in_data),
        .load_valid           (load_valid),
        .load_bank            (load_bank),
        .load_column          (load_column),
        .load_data            (load_data),
        .codeword_ready       (codeword_ready),
        .codeword_bank        (codeword_bank),
        .codeword_penalty     (codeword_penalty),
        .codeword_slip_enable (codeword_slip_enable),
        .codeword_take        (codeword_take),
        .decode_release       (decode_release),
        .request_valid        (request_valid),
        .request_tag          (request_tag),
        .request_discards     (request_discards),
        .request_penalty      (request_penalty),
        .request_slip_enable  (request_slip_enable),
        .request_free         (request_free)
    );

    ldpc_llr_banks u_llr_banks (
        .clk         (clk),
        .load_valid  (load_valid),
        .load_bank   (load_bank),
        .load_column (load_column),
        .load_data   (load_data),
        .read_valid  (llr_read_valid),
        .read_bank   (llr_read_bank),
        .read_column (llr_read_column),
        .read_data   (llr_read_data)
    );

    // Output packer
    wire         readout_ready;
    wire         readout_valid;
    wire [5:0]   readout_column;
    wire [63:0]  readout_hard;
    wire [1:0]   readout_estimate;
    wire [7:0]   readout_layer_latency;
    wire [15:0]  readout_decode_cycles;

    ldpc_output_packer #(
        .LANES (LANES)
    ) u_packer (
        .clk                   (clk),
        .reset                 (reset_leaf[LEAF_PACKER]),
        .reset_pin             (reset_pin),
        .reset_done            (reset_done),
        .out_valid             (out_valid),
        .out_ready             (out_ready),
        .out_type              (out_type),
        .out_last              (out_last),
        .out_data              (out_data),
        .request_valid         (request_valid),
        .request_tag           (request_tag),
        .request_discards      (request_discards),
        .request_penalty       (request_penalty),
        .request_slip_enable   (request_slip_enable),
        .request_free          (request_free),
        .readout_ready         (readout_ready),
        .readout_valid         (readout_valid),
        .readout_column        (readout_column),
        .readout_hard          (readout_hard),
        .readout_estimate      (readout_estimate),
        .readout_layer_latency (readout_layer_latency),
        .readout_decode_cycles (readout_decode_cycles)
    );

    // Slip unit
    // The write-back scheduler times the slip results itself, so result_valid stays open.
    wire         codeword_start;
    wire [7:0]   slip_penalty;
    wire         slip_enable;
    wire         reload_request;
    wire         reload_busy;
    wire         lead_valid;
    wire [5:0]   lead_column;
    wire         word_valid;
    wire [447:0] word_posterior;
    wire [447:0] result_posterior;
    wire         estimate_valid;
    wire [5:0]   estimate_column;
    wire [1:0]   estimate;

    ldpc_slip_unit u_slip (
        .clk              (clk),
        .reset            (reset_leaf[LEAF_SLIP]),
        .scan_en          (scan_en),
        .codeword_start   (codeword_start),
        .penalty          (slip_penalty),
        .slip_enable      (slip_enable),
        .reload_request   (reload_request),
        .reload_busy      (reload_busy),
        .lead_valid       (lead_valid),
        .lead_column      (lead_column),
        .lead_llr         (llr_read_data),
        .word_valid       (word_valid),
        .word_posterior   (word_posterior),
        .result_valid     (),
        .result_posterior (result_posterior),
        .estimate_valid   (estimate_valid),
        .estimate_column  (estimate_column),
        .estimate         (estimate)
    );

    // Sequencer
    wire         posterior_read_enable;
    wire [5:0]   posterior_read_address;
    wire [447:0] posterior_read_data;
    wire         posterior_write_enable;
    wire [5:0]   posterior_write_address;
    wire [2:0]   posterior_write_source;
    wire [447:0] posterior_write_data;
    wire         q_write_enable;
    wire [5:0]   q_write_address;
    wire         q_read_enable;
    wire [5:0]   q_read_address;
    wire [383:0] q_read_data;
    wire         edge_read_enable;
    wire [6:0]   edge_read_address;
    wire         edge_read_upper;
    wire         edge_write_enable;
    wire [6:0]   edge_write_address;
    wire         edge_write_upper;
    wire [63:0]  edge_lower_signs;
    wire [63:0]  edge_upper_signs;
    wire         state_read_enable;
    wire [6:0]   state_read_address;
    wire [63:0]  state_read_data;
    wire         state_write_enable;
    wire [6:0]   state_write_address;
    wire [5:0]   read_shift;
    wire [5:0]   write_shift;
    wire         lane_active;
    wire         state_load_valid;
    wire [3:0]   state_load_word;
    wire         old_advance;
    wire [4:0]   old_slot;
    wire         old_zero;
    wire         edge_upper;
    wire         minimum_valid;
    wire         minimum_restart;
    wire [4:0]   minimum_slot;
    wire         store_valid;
    wire [3:0]   store_word;
    wire [63:0]  store_data;
    wire [4:0]   write_slot;
    wire [447:0] lane_posterior;
    wire [383:0] lane_q;
    wire [63:0]  lane_q_signs;
    wire [447:0] lane_posterior_new;
    wire [63:0]  posterior_read_signs;

    ldpc_sequencer u_sequencer (
        .clk                     (clk),
        .reset                   (reset_leaf[LEAF_SEQUENCER]),
        .read_reset              (reset_leaf[LEAF_READ]),
        .writeback_reset         (reset_leaf[LEAF_WRITEBACK]),
        .codeword_ready          (codeword_ready),
        .codeword_bank           (codeword_bank),
        .codeword_penalty        (codeword_penalty),
        .codeword_slip_enable    (codeword_slip_enable),
        .codeword_take           (codeword_take),
        .decode_release          (decode_release),
        .llr_read_valid          (llr_read_valid),
        .llr_read_bank           (llr_read_bank),
        .llr_read_column         (llr_read_column),
        .codeword_start          (codeword_start),
        .slip_penalty            (slip_penalty),
        .slip_enable             (slip_enable),
        .reload_request          (reload_request),
        .reload_busy             (reload_busy),
        .lead_valid              (lead_valid),
        .lead_column             (lead_column),
        .word_valid              (word_valid),
        .estimate_valid          (estimate_valid),
        .estimate_column         (estimate_column),
        .estimate                (estimate),
        .readout_ready           (readout_ready),
        .readout_valid           (readout_valid),
        .readout_column          (readout_column),
        .readout_hard            (readout_hard),
        .readout_estimate        (readout_estimate),
        .readout_layer_latency   (readout_layer_latency),
        .readout_decode_cycles   (readout_decode_cycles),
        .posterior_read_enable   (posterior_read_enable),
        .posterior_read_address  (posterior_read_address),
        .posterior_read_signs    (posterior_read_signs),
        .posterior_write_enable  (posterior_write_enable),
        .posterior_write_address (posterior_write_address),
        .posterior_write_source  (posterior_write_source),
        .q_write_enable          (q_write_enable),
        .q_write_address         (q_write_address),
        .q_read_enable           (q_read_enable),
        .q_read_address          (q_read_address),
        .edge_read_enable        (edge_read_enable),
        .edge_read_address       (edge_read_address),
        .edge_read_upper         (edge_read_upper),
        .edge_write_enable       (edge_write_enable),
        .edge_write_address      (edge_write_address),
        .edge_write_upper        (edge_write_upper),
        .state_read_enable       (state_read_enable),
        .state_read_address      (state_read_address),
        .state_write_enable      (state_write_enable),
        .state_write_address     (state_write_address),
        .read_shift              (read_shift),
        .write_shift             (write_shift),
        .lane_active             (lane_active),
        .state_load_valid        (state_load_valid),
        .state_load_word         (state_load_word),
        .old_advance             (old_advance),
        .old_slot                (old_slot),
        .old_zero                (old_zero),
        .edge_upper              (edge_upper),
        .minimum_valid           (minimum_valid),
        .minimum_restart         (minimum_restart),
        .minimum_slot            (minimum_slot),
        .store_valid             (store_valid),
        .store_word              (store_word),
        .write_slot              (write_slot)
    );

    // Hard decisions of the read-out, the sign bit of each element
    genvar k;
    generate
        for (k = 0; k < ELEMENTS; k = k + 1) begin : g_sign
            assign posterior_read_signs[k] = posterior_read_data[POSTERIOR_BITS * k + POSTERIOR_BITS - 1];
        end
    endgenerate

    // Shifters
    ldpc_shifter #(
        .DIRECTION (0)
    ) u_read_shifter (
        .clk      (clk),
        .shift    (read_shift),
        .data_in  (posterior_read_data),
        .data_out (lane_posterior)
    );

    ldpc_shifter #(
        .DIRECTION (1)
    ) u_write_shifter (
        .clk      (clk),
        .shift    (write_shift),
        .data_in  (lane_posterior_new),
        .data_out (word_posterior)
    );

    // Check-node lanes
    ldpc_lane_array u_lane_array (
        .clk              (clk),
        .scan_en          (scan_en),
        .lane_active      (lane_active),
        .state_load_valid (state_load_valid),
        .state_load_word  (state_load_word),
        .state_data       (state_read_data),
        .old_advance      (old_advance),
        .old_slot         (old_slot),
        .old_zero         (old_zero),
        .edge_upper       (edge_upper),
        .edge_lower_signs (edge_lower_signs),
        .edge_upper_signs (edge_upper_signs),
        .posterior        (lane_posterior),
        .q                (lane_q),
        .q_signs          (lane_q_signs),
        .minimum_valid    (minimum_valid),
        .minimum_restart  (minimum_restart),
        .minimum_slot     (minimum_slot),
        .store_valid      (store_valid),
        .store_word       (store_word),
        .store_data       (store_data),
        .write_slot       (write_slot),
        .delayed_q        (q_read_data),
        .posterior_new    (lane_posterior_new)
    );

    // Posterior write data
    ldpc_write_select u_write_select (
        .clk         (clk),
        .source      (posterior_write_source),
        .word        (word_posterior),
        .slip_result (result_posterior),
        .llr         (llr_read_data),
        .write_data  (posterior_write_data)
    );

    // Posterior memories, element slices of 64 bits
    genvar i;
    generate
        for (i = 0; i < 7; i = i + 1) begin : g_posterior
            ldpc_regfile_64x64 u_posterior (
                .clk           (clk),
                .read_enable   (posterior_read_enable),
                .read_address  (posterior_read_address),
                .read_data     (posterior_read_data[64 * i +: 64]),
                .write_enable  (posterior_write_enable),
                .write_address (posterior_write_address),
                .write_data    (posterior_write_data[64 * i +: 64])
            );
        end
    endgenerate

    // Delay-line memories, lane slices of 64 bits
    generate
        for (i = 0; i < 6; i = i + 1) begin : g_delay_line
            ldpc_regfile_64x64 u_delay_line (
                .clk           (clk),
                .read_enable   (q_read_enable),
                .read_address  (q_read_address),
                .read_data     (q_read_data[64 * i +: 64]),
                .write_enable  (q_write_enable),
                .write_address (q_write_address),
                .write_data    (lane_q[64 * i +: 64])
            );
        end
    endgenerate

    // Edge signs of layers 0 to 3 and 4 to 7, and the lane state
    ldpc_regfile_128x64 u_check_state_0 (
        .clk           (clk),
        .read_enable   (edge_read_enable & ~edge_read_upper),
        .read_address  (edge_read_address),
        .read_data     (edge_lower_signs),
        .write_enable  (edge_write_enable & ~edge_write_upper),
        .write_address (edge_write_address),
        .write_data    (lane_q_signs)
    );

    ldpc_regfile_128x64 u_check_state_1 (
        .clk           (clk),
        .read_enable   (edge_read_enable & edge_read_upper),
        .read_address  (edge_read_address),
        .read_data     (edge_upper_signs),
        .write_enable  (edge_write_enable & edge_write_upper),
        .write_address (edge_write_address),
        .write_data    (lane_q_signs)
    );

    ldpc_regfile_128x64 u_check_state_2 (
        .clk           (clk),
        .read_enable   (state_read_enable),
        .read_address  (state_read_address),
        .read_data     (state_read_data),
        .write_enable  (state_write_enable),
        .write_address (state_write_address),
        .write_data    (store_data)
    );

endmodule
