// Input loader: parses the input stream and fills the two LLR banks.
// Each accepted beat is registered at the port and acted on one cycle later:
// codeword beats are written into the bank being loaded, configuration beats
// update the settings for the next codeword, and status requests leave for the
// packer tagged with the codeword count, the discard count and the settings.
// Each bank is free, loading, full or decoding, and in_ready is set only when
// a beat of any type could still be stored after the beat already in flight.
module ldpc_input_loader (
    input  wire         clk,
    input  wire         reset,
    input  wire         reset_pin,
    input  wire         reset_done,

    input  wire         in_valid,
    output reg          in_ready,
    input  wire [1:0]   in_type,
    input  wire [255:0] in_data,

    output wire         load_valid,
    output wire         load_bank,
    output wire [5:0]   load_column,
    output wire [255:0] load_data,

    output wire         codeword_ready,
    output wire         codeword_bank,
    output wire [7:0]   codeword_penalty,
    output wire         codeword_slip_enable,
    input  wire         codeword_take,
    input  wire         decode_release,

    output reg          request_valid,
    output reg  [2:0]   request_tag,
    output reg  [15:0]  request_discards,
    output reg  [7:0]   request_penalty,
    output reg          request_slip_enable,
    input  wire         request_free
);

    localparam [1:0] TYPE_CODEWORD = 2'd0;
    localparam [1:0] TYPE_CONFIG = 2'd1;
    localparam [1:0] TYPE_REQUEST = 2'd2;
    localparam [1:0] TYPE_FIRST = 2'd3;

    localparam [1:0] BANK_FREE = 2'd0;
    localparam [1:0] BANK_LOADING = 2'd1;
    localparam [1:0] BANK_FULL = 2'd2;
    localparam [1:0] BANK_DECODING = 2'd3;

    localparam [5:0] LAST_COLUMN = 6'd39;
    localparam [7:0] DEFAULT_PENALTY = 8'd32;
    localparam [2:0] REQUEST_SLOTS = 3'd4;

    // Port registers
    // The beat is captured without an enable and qualified by beat_valid.
    // beat_valid needs no reset because in_ready is cleared by the pin.
    reg         beat_valid;
    reg [1:0]   beat_type;
    reg [255:0] beat_data;

    always @(posedge clk) begin
        beat_valid <= in_valid & in_ready;
        beat_type <= in_type;
        beat_data <= in_data;
    end

    // Loader state
    reg [1:0]  bank_state_0;
    reg [1:0]  bank_state_1;
    reg [5:0]  column;
    reg        take_bank;
    reg        release_bank;
    reg [2:0]  completed_count;
    reg [7:0]  penalty;
    reg        slip_enable;
    reg [2:0]  requests_waiting;
    reg [15:0] discard_count;
    reg        discard_seen;
    reg [7:0]  bank_penalty_0;
    reg [7:0]  bank_penalty_1;
    reg        bank_slip_enable_0;
    reg        bank_slip_enable_1;

    // Beat decode
    wire open = (bank_state_0 == BANK_LOADING) | (bank_state_1 == BANK_LOADING);
    wire open_bank = (bank_state_1 == BANK_LOADING);
    wire free_bank = (bank_state_0 != BANK_FREE);

    wire beat_codeword = beat_valid & (beat_type == TYPE_CODEWORD);
    wire beat_config = beat_valid & (beat_type == TYPE_CONFIG);
    wire beat_request = beat_valid & (beat_type == TYPE_REQUEST);
    wire beat_first = beat_valid & (beat_type == TYPE_FIRST);

    wire codeword_store = beat_codeword & open;
    wire codeword_discard = beat_codeword & ~open;
    wire codeword_complete = codeword_store & (column == LAST_COLUMN);
    wire codeword_abandon = beat_first & open;
    wire first_to_free = beat_first & ~open;

    // Bank write
    assign load_valid = beat_first | codeword_store;
    assign load_bank = open ? open_bank : free_bank;
    assign load_column = beat_first ? 6'd0 : column;
    assign load_data = beat_data;

    // Bank states
    wire take_0 = codeword_take & ~take_bank;
    wire take_1 = codeword_take & take_bank;
    wire release_0 = decode_release & ~release_bank;
    wire release_1 = decode_release & release_bank;

    reg [1:0] bank_next_0;
    reg [1:0] bank_next_1;

    always @(*) begin
        bank_next_0 = bank_state_0;
        case (bank_state_0)
            BANK_FREE: begin
                if (first_to_free & ~free_bank) begin
                    bank_next_0 = BANK_LOADING;
                end
            end
            BANK_LOADING: begin
                if (codeword_complete) begin
                    bank_next_0 = BANK_FULL;
                end
            end
            BANK_FULL: begin
                if (take_0) begin
                    bank_next_0 = BANK_DECODING;
                end
            end
            default: begin
                if (release_0) begin
                    bank_next_0 = BANK_FREE;
                end
            end
        endcase
    end

    always @(*) begin
        bank_next_1 = bank_state_1;
        case (bank_state_1)
            BANK_FREE: begin
                if (first_to_free & free_bank) begin
                    bank_next_1 = BANK_LOADING;
                end
            end
            BANK_LOADING: begin
                if (codeword_complete) begin
                    bank_next_1 = BANK_FULL;
                end
            end
            BANK_FULL: begin
                if (take_1) begin
                    bank_next_1 = BANK_DECODING;
                end
            end
            default: begin
                if (release_1) begin
                    bank_next_1 = BANK_FREE;
                end
            end
        endcase
    end

    // Oldest full and oldest decoding bank
    // A pointer moves to the other bank only when its own bank leaves that
    // state, which keeps the codewords in the order of their last beats.
    wire full_next_0 = (bank_next_0 == BANK_FULL);
    wire full_next_1 = (bank_next_1 == BANK_FULL);
    wire decoding_next_0 = (bank_next_0 == BANK_DECODING);
    wire decoding_next_1 = (bank_next_1 == BANK_DECODING);

    wire take_stays = take_bank ? full_next_1 : full_next_0;
    wire take_other = take_bank ? full_next_0 : full_next_1;
    wire release_stays = release_bank ? decoding_next_1 : decoding_next_0;
    wire release_other = release_bank ? decoding_next_0 : decoding_next_1;

    always @(posedge clk) begin
        if (reset) begin
            bank_state_0 <= BANK_FREE;
            bank_state_1 <= BANK_FREE;
            take_bank <= 1'b0;
            release_bank <= 1'b0;
        end else begin
            bank_state_0 <= bank_next_0;
            bank_state_1 <= bank_next_1;
            if (~take_stays & take_other) begin
                take_bank <= ~take_bank;
            end
            if (~release_stays & release_other) begin
                release_bank <= ~release_bank;
            end
        end
    end

    // Codeword columns
    wire [5:0] column_next = beat_first ? 6'd1 : (codeword_store ? column + 6'd1 : column);

    always @(posedge clk) begin
        column <= column_next;
    end

    // Settings per bank, latched by the first beat
    always @(posedge clk) begin
        if (beat_first & ~load_bank) begin
            bank_penalty_0 <= penalty;
            bank_slip_enable_0 <= slip_enable;
        end
        if (beat_first & load_bank) begin
            bank_penalty_1 <= penalty;
            bank_slip_enable_1 <= slip_enable;
        end
    end

    assign codeword_ready = take_bank ? (bank_state_1 == BANK_FULL) : (bank_state_0 == BANK_FULL);
    assign codeword_bank = take_bank;
    assign codeword_penalty = take_bank ? bank_penalty_1 : bank_penalty_0;
    assign codeword_slip_enable = take_bank ? bank_slip_enable_1 : bank_slip_enable_0;

    // Configuration
    always @(posedge clk) begin
        if (reset) begin
            penalty <= DEFAULT_PENALTY;
            slip_enable <= 1'b1;
        end else if (beat_config) begin
            penalty <= beat_data[7:0];
            slip_enable <= beat_data[8];
        end
    end

    // Discarded beats
    // The count is added one cycle after the beat, and a request in that
    // cycle takes the sum as well. The count itself is not reset:
    // discard_seen marks it valid, so that the reset leaf drives one register
    // here instead of sixteen.
    wire        discard_event = codeword_discard | codeword_abandon;
    wire [5:0]  discard_step = codeword_abandon ? column : 6'd1;
    reg         discard_pending;
    reg  [5:0]  discard_pending_step;

    always @(posedge clk) begin
        discard_pending <= discard_event;
        discard_pending_step <= discard_step;
    end

    // Saturating sum, with the upper ten bits incremented ahead of the carry
    wire [15:0] discard_base = discard_seen ? discard_count : 16'd0;
    wire [5:0]  discard_add = discard_pending ? discard_pending_step : 6'd0;
    wire [6:0]  discard_low = {1'b0, discard_base[5:0]} + {1'b0, discard_add};
    wire [9:0]  discard_high_carry = discard_base[15:6] + 10'd1;
    wire [9:0]  discard_high = discard_low[6] ? discard_high_carry : discard_base[15:6];
    wire        discard_full = discard_low[6] & (&discard_base[15:6]);
    wire [15:0] discards = discard_full ? 16'hffff : {discard_high, discard_low[5:0]};

    always @(posedge clk) begin
        if (reset) begin
            discard_seen <= 1'b0;
        end else if (discard_pending) begin
            discard_seen <= 1'b1;
        end
    end

    always @(posedge clk) begin
        discard_count <= discards;
    end

    // Completed codewords, modulo 8, for the request tags
    always @(posedge clk) begin
        if (reset) begin
            completed_count <= 3'd0;
        end else if (codeword_complete) begin
            completed_count <= completed_count + 3'd1;
        end
    end

    // Status requests
    // A request carries the state left by every beat before it.
    // request_valid and discard_pending clear themselves during reset, like
    // beat_valid, before the reset leaf releases.
    always @(posedge clk) begin
        request_valid <= beat_request;
        request_tag <= completed_count;
        request_discards <= discards;
        request_penalty <= penalty;
        request_slip_enable <= slip_enable;
    end

    // Requests accepted and not yet answered at the output port
    wire [2:0] waiting_next = requests_waiting + {2'd0, beat_request} - {2'd0, request_free};

    always @(posedge clk) begin
        if (reset) begin
            requests_waiting <= 3'd0;
        end else begin
            requests_waiting <= waiting_next;
        end
    end

    // Input ready
    // The state after this edge is known here, but whether a beat is taken at
    // this edge is not, so one candidate per beat type is formed from
    // registers and the port signals only pick among them.
    wire free_0 = (bank_state_0 == BANK_FREE);
    wire free_1 = (bank_state_1 == BANK_FREE);
    wire release_hit = (release_0 & (bank_state_0 == BANK_DECODING)) | (release_1 & (bank_state_1 == BANK_DECODING));
    wire free_next = release_hit | (free_0 & free_1) | ((free_0 | free_1) & ~first_to_free);
    wire open_next = (open & ~codeword_complete) | beat_first;
    wire last_column_next = ~beat_first & (codeword_store ? (column == LAST_COLUMN - 6'd1) : (column == LAST_COLUMN));

    wire bank_room = open_next | free_next;
    wire bank_room_after_codeword = (open_next & ~last_column_next) | free_next;
    wire request_room = (waiting_next < REQUEST_SLOTS);
    wire request_room_after_request = (waiting_next < REQUEST_SLOTS - 3'd1);

    wire ready_idle = bank_room & request_room;
    wire ready_after_codeword = bank_room_after_codeword & request_room;
    wire ready_after_request = bank_room & request_room_after_request;
    wire ready_after_first = request_room;

    reg ready_after_beat;

    always @(*) begin
        case (in_type)
            TYPE_CODEWORD: ready_after_beat = ready_after_codeword;
            TYPE_CONFIG: ready_after_beat = ready_idle;
            TYPE_REQUEST: ready_after_beat = ready_after_request;
            default: ready_after_beat = ready_after_first;
        endcase
    end

    always @(posedge clk) begin
        in_ready <= reset_pin & reset_done & ((in_valid & in_ready) ? ready_after_beat : ready_idle);
    end

endmodule
