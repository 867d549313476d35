// Output packer: turns the read-out of each codeword into 34 output beats and
// places the status replies between codewords.
// Columns 0 to 31 enter a 16-entry FIFO as data beats, all 40 columns feed the
// syndrome and the slip estimates, and the two status beats follow through the
// same FIFO. readout_ready grants the core one column a cycle while the FIFO
// can hold every column that may still be in flight, and it holds the next
// codeword's column 0 back until the status beats have been queued.
module ldpc_output_packer #(
    parameter integer LANES = 64
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        reset_pin,
    input  wire        reset_done,

    output wire        out_valid,
    input  wire        out_ready,
    output wire [1:0]  out_type,
    output wire        out_last,
    output wire [63:0] out_data,

    output reg         readout_ready,
    input  wire        readout_valid,
    input  wire [5:0]  readout_column,
    input  wire [63:0] readout_hard,
    input  wire [1:0]  readout_estimate,
    input  wire [7:0]  readout_layer_latency,
    input  wire [15:0] readout_decode_cycles,

    input  wire        request_valid,
    input  wire [2:0]  request_tag,
    input  wire [15:0] request_discards,
    input  wire [7:0]  request_penalty,
    input  wire        request_slip_enable,
    output reg         request_free
);

    localparam [5:0] LAST_COLUMN = 6'd39;
    localparam [5:0] ESTIMATE_BEAT = 6'd32;
    localparam [5:0] PARITY_BEAT = 6'd33;
    localparam [4:0] FIFO_DEPTH = 5'd16;

    localparam [1:0] STATUS_IDLE = 2'd0;
    localparam [1:0] STATUS_COLUMNS = 2'd1;
    localparam [1:0] STATUS_ESTIMATES = 2'd2;
    localparam [1:0] STATUS_PARITY = 2'd3;

    localparam [1:0] BEAT_DATA = 2'd0;
    localparam [1:0] BEAT_STATUS = 2'd1;
    localparam [1:0] BEAT_REPLY = 2'd2;

    // Read-out registers
    reg        column_valid;
    reg [5:0]  column_index;
    reg [5:0]  column_index_copy;
    reg [63:0] column_hard;
    reg [1:0]  column_estimate;
    reg [7:0]  column_latency;
    reg [15:0] column_cycles;
    reg [5:0]  last_column;

    always @(posedge clk) begin
        if (reset) begin
            column_valid <= 1'b0;
        end else begin
            column_valid <= readout_valid;
        end
    end

    always @(posedge clk) begin
        column_index <= readout_column;
        column_index_copy <= readout_column;
        column_hard <= readout_hard;
        column_estimate <= readout_estimate;
        column_latency <= readout_layer_latency;
        column_cycles <= readout_decode_cycles;
        if (readout_valid) begin
            last_column <= readout_column;
        end
    end

    // Syndrome and count of unsatisfied checks
    wire       parity_valid;
    wire [9:0] unsatisfied;

    ldpc_syndrome u_syndrome (
        .clk          (clk),
        .reset        (reset),
        .column_valid (column_valid),
        .column_index (column_index),
        .column_hard  (column_hard),
        .parity_valid (parity_valid),
        .unsatisfied  (unsatisfied)
    );

    // Slip estimates and codeword figures
    // A copy of the column index decodes the 40 estimate fields, apart from
    // the one that addresses the circulant table.
    reg [79:0] estimates;
    reg [7:0]  status_latency;
    reg [15:0] status_cycles;
    integer    estimate_column;

    always @(posedge clk) begin
        for (estimate_column = 0; estimate_column < 40; estimate_column = estimate_column + 1) begin
            if (column_valid && (column_index_copy == estimate_column[5:0])) begin
                estimates[2*estimate_column +: 2] <= column_estimate;
            end
        end
        if (column_valid && (column_index_copy == LAST_COLUMN)) begin
            status_latency <= column_latency;
            status_cycles <= column_cycles;
        end
    end

    // Status sequence
    // IDLE until a column arrives, COLUMNS until the parity count is done,
    // then one state for each status beat, each waiting for FIFO room.
    reg  [1:0]  status_state;
    wire [4:0]  fifo_count;
    wire        fifo_room = (fifo_count != FIFO_DEPTH);
    wire        push_estimates = (status_state == STATUS_ESTIMATES) & fifo_room;
    wire        push_parity = (status_state == STATUS_PARITY) & fifo_room;

    always @(posedge clk) begin
        if (reset) begin
            status_state <= STATUS_IDLE;
        end else begin
            case (status_state)
                STATUS_IDLE: begin
                    if (readout_valid) begin
                        status_state <= STATUS_COLUMNS;
                    end
                end
                STATUS_COLUMNS: begin
                    if (parity_valid) begin
                        status_state <= STATUS_ESTIMATES;
                    end
                end
                STATUS_ESTIMATES: begin
                    if (push_estimates) begin
                        status_state <= STATUS_PARITY;
                    end
                end
                default: begin
                    if (push_parity) begin
                        status_state <= STATUS_IDLE;
                    end
                end
            endcase
        end
    end

    // Parity beat
    // The codeword figures ride in the unused upper bits of its FIFO entry and
    // are masked off on the way out, so they stay with their own codeword.
    wire [63:0] parity_word = {13'd0, status_cycles, status_latency, unsatisfied,
                               (unsatisfied == 10'd0), estimates[79:64]};

    // Beat FIFO
    reg  [63:0] fifo [0:15];
    reg  [4:0]  fifo_write;
    reg  [4:0]  fifo_read;
    wire        push_column = column_valid & (column_index < ESTIMATE_BEAT);
    wire        fifo_push = push_column | push_estimates | push_parity;
    wire [63:0] fifo_push_data = push_column ? column_hard : (push_estimates ? estimates[63:0] : parity_word);
    wire        fifo_pop;

    assign fifo_count = fifo_write - fifo_read;

    always @(posedge clk) begin
        if (fifo_push) begin
            fifo[fifo_write[3:0]] <= fifo_push_data;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            fifo_write <= 5'd0;
            fifo_read <= 5'd0;
        end else begin
            if (fifo_push) begin
                fifo_write <= fifo_write + 5'd1;
            end
            if (fifo_pop) begin
                fifo_read <= fifo_read + 5'd1;
            end
        end
    end

    // FIFO head through a one-hot read select
    reg [63:0] fifo_head;
    integer    fifo_entry;

    always @(*) begin
        fifo_head = 64'd0;
        for (fifo_entry = 0; fifo_entry < 16; fifo_entry = fifo_entry + 1) begin
            if (fifo_read[3:0] == fifo_entry[3:0]) begin
                fifo_head = fifo_head | fifo[fifo_entry];
            end
        end
    end

    // Read-out grant
    // A column issued in a granted cycle lands in column_valid at most 9
    // cycles later, so the grants of the last 9 cycles bound the columns still
    // in flight. Both the FIFO room and the column count of the codeword are
    // checked against that bound.
    reg  [7:0] grant_history;
    reg  [3:0] grants_in_flight;
    integer    grant_index;

    always @(*) begin
        grants_in_flight = {3'd0, readout_ready};
        for (grant_index = 0; grant_index < 8; grant_index = grant_index + 1) begin
            grants_in_flight = grants_in_flight + {3'd0, grant_history[grant_index]};
        end
    end

    wire [5:0] fifo_claimed = {1'b0, fifo_count} + {5'd0, push_column} + {2'd0, grants_in_flight};
    wire       grant_room = (fifo_claimed < {1'b0, FIFO_DEPTH});
    wire [6:0] columns_claimed = {1'b0, last_column} + {3'd0, grants_in_flight};
    wire       grant_order = (status_state == STATUS_IDLE) | (columns_claimed < {1'b0, LAST_COLUMN});

    always @(posedge clk) begin
        if (reset) begin
            readout_ready <= 1'b0;
            grant_history <= 8'd0;
        end else begin
            readout_ready <= grant_room & grant_order;
            grant_history <= {grant_history[6:0], readout_ready};
        end
    end

    // Status requests
    wire        reply_pending;
    wire [2:0]  reply_tag;
    wire [15:0] reply_discards;
    wire [7:0]  reply_penalty;
    wire        reply_slip_enable;
    wire        reply_pop;

    ldpc_status_queue u_status_queue (
        .clk              (clk),
        .reset            (reset),
        .push             (request_valid),
        .push_tag         (request_tag),
        .push_discards    (request_discards),
        .push_penalty     (request_penalty),
        .push_slip_enable (request_slip_enable),
        .pop              (reply_pop),
        .head_valid       (reply_pending),
        .head_tag         (reply_tag),
        .head_discards    (reply_discards),
        .head_penalty     (reply_penalty),
        .head_slip_enable (reply_slip_enable)
    );

    // Output sequence
    // A reply goes out only between codewords, once the codewords that
    // were complete before its request have all been output.
    reg [5:0]  beat_index;
    reg [2:0]  output_count;
    reg        codeword_output;
    reg [7:0]  last_latency;
    reg [15:0] last_cycles;
    wire       advance_room;

    wire        reply_due = (beat_index == 6'd0) & reply_pending & (reply_tag == output_count);
    wire        beat_due = ~reply_due & (fifo_count != 5'd0);
    wire        parity_beat = (beat_index == PARITY_BEAT);
    wire        advance = (reply_due | beat_due) & advance_room;
    wire [7:0]  lanes = LANES[7:0];
    wire [7:0]  reply_latency = codeword_output ? last_latency : 8'd0;
    wire [15:0] reply_cycles = codeword_output ? last_cycles : 16'd0;
    wire [63:0] reply_word = {7'd0, reply_slip_enable, reply_penalty, reply_discards,
                              reply_cycles, reply_latency, lanes};
    wire [63:0] beat_word = parity_beat ? {37'd0, fifo_head[26:0]} : fifo_head;
    wire [63:0] next_data = reply_due ? reply_word : beat_word;
    wire [1:0]  next_type = reply_due ? BEAT_REPLY : (beat_index[5] ? BEAT_STATUS : BEAT_DATA);
    wire        next_last = reply_due | parity_beat;

    assign fifo_pop = advance & beat_due;
    assign reply_pop = advance & reply_due;

    always @(posedge clk) begin
        if (reset) begin
            beat_index <= 6'd0;
            output_count <= 3'd0;
            codeword_output <= 1'b0;
        end else if (fifo_pop) begin
            if (parity_beat) begin
                beat_index <= 6'd0;
                output_count <= output_count + 3'd1;
                codeword_output <= 1'b1;
            end else begin
                beat_index <= beat_index + 6'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (fifo_pop & parity_beat) begin
            last_latency <= fifo_head[34:27];
            last_cycles <= fifo_head[50:35];
        end
    end

    // Output slots
    // Two slots are filled in turn from the sequence above and read in turn
    // by the port, so the sequence advances on registers alone and out_ready
    // only reaches the slot valid bits, the read pointer and request_free.
    // The slot valid bits are cleared straight from the pin and stay low until
    // the reset has left the whole tree. Three read pointer copies each steer
    // at most 32 output bits.
    localparam integer SELECT_COPIES = 3;

    reg [1:0]               slot_valid;
    reg [67:0]              slot_0;
    reg [67:0]              slot_1;
    reg                     write_slot;
    reg [SELECT_COPIES-1:0] read_slot_copy;

    wire [67:0] next_beat = {reply_due, next_type, next_last, next_data};
    wire        take = out_valid & out_ready;
    wire        fill_0 = advance & ~write_slot;
    wire        fill_1 = advance & write_slot;
    wire        take_0 = take & ~read_slot_copy[0];
    wire        take_1 = take & read_slot_copy[0];

    assign advance_room = ~slot_valid[write_slot];

    always @(posedge clk) begin
        if (fill_0) begin
            slot_0[67] <= next_beat[67];
            slot_0[63:0] <= next_beat[63:0];
        end
        if (fill_1) begin
            slot_1[67] <= next_beat[67];
            slot_1[63:0] <= next_beat[63:0];
        end
    end

    // Type and last are control outputs, so they are cleared and known from reset on.
    always @(posedge clk) begin
        if (reset) begin
            slot_0[66:64] <= 3'b000;
            slot_1[66:64] <= 3'b000;
        end else begin
            if (fill_0) begin
                slot_0[66:64] <= next_beat[66:64];
            end
            if (fill_1) begin
                slot_1[66:64] <= next_beat[66:64];
            end
        end
    end

    always @(posedge clk) begin
        slot_valid[0] <= reset_pin & reset_done & ((slot_valid[0] & ~take_0) | fill_0);
        slot_valid[1] <= reset_pin & reset_done & ((slot_valid[1] & ~take_1) | fill_1);
    end

    always @(posedge clk) begin
        if (reset) begin
            write_slot <= 1'b0;
            read_slot_copy <= {SELECT_COPIES{1'b0}};
        end else begin
            if (advance) begin
                write_slot <= ~write_slot;
            end
            if (take) begin
                read_slot_copy <= ~read_slot_copy;
            end
        end
    end

    // Port side
    wire [67:0] read_beat;

    assign read_beat[22:0] = read_slot_copy[0] ? slot_1[22:0] : slot_0[22:0];
    assign read_beat[45:23] = read_slot_copy[1] ? slot_1[45:23] : slot_0[45:23];
    assign read_beat[67:46] = read_slot_copy[2] ? slot_1[67:46] : slot_0[67:46];

    assign out_valid = read_slot_copy[2] ? slot_valid[1] : slot_valid[0];
    assign out_data = read_beat[63:0];
    assign out_last = read_beat[64];
    assign out_type = read_beat[66:65];

    // A request stays counted by the loader until its reply has left the port.
    always @(posedge clk) begin
        request_free <= take & read_beat[67];
    end

endmodule
