// Parity check of the hard decisions during the read-out.
// Each column's hard word is rotated by the shifts of its four circulants and
// XORed into the 64 checks of each circulant's layer, so the 512-bit syndrome
// is complete one cycle after column 39. The unsatisfied checks are then
// counted 32 at a time over 16 cycles, and parity_valid marks the result.
module ldpc_syndrome (
    input  wire        clk,
    input  wire        reset,

    input  wire        column_valid,
    input  wire [5:0]  column_index,
    input  wire [63:0] column_hard,

    output wire        parity_valid,
    output reg  [9:0]  unsatisfied
);

    localparam [5:0] LAST_COLUMN = 6'd39;
    localparam [4:0] CHUNKS = 5'd16;
    localparam [4:0] COUNT_DONE = CHUNKS + 5'd2;

    // Circulant lookup
    // Every shift bit selects 64 multiplexers in its rotator level, so four
    // copies each serve a quarter of the word.
    wire [11:0] rom_layers;
    wire [23:0] rom_shifts;

    ldpc_column_rom u_column_rom (
        .column (column_index),
        .layers (rom_layers),
        .shifts (rom_shifts)
    );

    reg        lookup_valid;
    reg [5:0]  lookup_index;
    reg [63:0] lookup_hard;
    reg [11:0] lookup_layers;
    reg [23:0] lookup_shift_copy_0;
    reg [23:0] lookup_shift_copy_1;
    reg [23:0] lookup_shift_copy_2;
    reg [23:0] lookup_shift_copy_3;

    always @(posedge clk) begin
        if (reset) begin
            lookup_valid <= 1'b0;
        end else begin
            lookup_valid <= column_valid;
        end
    end

    always @(posedge clk) begin
        lookup_index <= column_index;
        lookup_hard <= column_hard;
        lookup_layers <= rom_layers;
        lookup_shift_copy_0 <= rom_shifts;
        lookup_shift_copy_1 <= rom_shifts;
        lookup_shift_copy_2 <= rom_shifts;
        lookup_shift_copy_3 <= rom_shifts;
    end

    // Rotation into check order, check r taking element (r + s) mod 64
    function [63:0] rotate_to_checks;
        input [63:0] word;
        input [23:0] shift_copies;
        reg   [63:0] level_word;
        reg   [63:0] next_word;
        reg   [5:0]  shift;
        integer      level;
        integer      check;
        begin
            level_word = word;
            for (level = 0; level < 6; level = level + 1) begin
                for (check = 0; check < 64; check = check + 1) begin
                    shift = shift_copies[6*(check/16) +: 6];
                    next_word[check] = shift[level] ? level_word[(check + (1 << level)) % 64] : level_word[check];
                end
                level_word = next_word;
            end
            rotate_to_checks = level_word;
        end
    endfunction

    reg [63:0] rotated [0:3];
    reg [63:0] contribution [0:7];
    integer    circulant;
    integer    layer;

    always @(*) begin
        for (circulant = 0; circulant < 4; circulant = circulant + 1) begin
            rotated[circulant] = rotate_to_checks(lookup_hard,
                                                  {lookup_shift_copy_3[6*circulant +: 6],
                                                   lookup_shift_copy_2[6*circulant +: 6],
                                                   lookup_shift_copy_1[6*circulant +: 6],
                                                   lookup_shift_copy_0[6*circulant +: 6]});
        end
        for (layer = 0; layer < 8; layer = layer + 1) begin
            contribution[layer] = 64'd0;
            for (circulant = 0; circulant < 4; circulant = circulant + 1) begin
                if (lookup_valid && (lookup_layers[3*circulant +: 3] == layer[2:0])) begin
                    contribution[layer] = contribution[layer] | rotated[circulant];
                end
            end
        end
    end

    // Syndrome, cleared by column 0
    reg  [511:0] syndrome;
    wire         clear = lookup_valid & (lookup_index == 6'd0);
    genvar       word;

    generate
        for (word = 0; word < 8; word = word + 1) begin : g_syndrome_word
            always @(posedge clk) begin
                syndrome[64*word +: 64] <= (clear ? 64'd0 : syndrome[64*word +: 64]) ^ contribution[word];
            end
        end
    endgenerate

    // Count sequence
    wire      start = lookup_valid & (lookup_index == LAST_COLUMN);
    reg       counting;
    reg [4:0] count_step;

    always @(posedge clk) begin
        if (reset) begin
            counting <= 1'b0;
        end else if (start) begin
            counting <= 1'b1;
        end else if (count_step == COUNT_DONE) begin
            counting <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            count_step <= 5'd0;
        end else if (counting) begin
            count_step <= count_step + 5'd1;
        end
    end

    assign parity_valid = counting & (count_step == COUNT_DONE);

    // Chunk select
    // A one-hot ring walks the 16 chunks, each bit gating 32 syndrome bits.
    reg [15:0] chunk_select;
    reg [31:0] chunk;
    reg [31:0] chunk_next;
    integer    chunk_index;

    always @(posedge clk) begin
        chunk_select <= start ? 16'h0001 : {chunk_select[14:0], 1'b0};
    end

    always @(*) begin
        chunk_next = 32'd0;
        for (chunk_index = 0; chunk_index < 16; chunk_index = chunk_index + 1) begin
            if (chunk_select[chunk_index]) begin
                chunk_next = chunk_next | syndrome[32*chunk_index +: 32];
            end
        end
    end

    always @(posedge clk) begin
        chunk <= chunk_next;
    end

    // Population count
    function [4:0] count_ones;
        input [15:0] bits;
        reg   [2:0]  quarter_0;
        reg   [2:0]  quarter_1;
        reg   [2:0]  quarter_2;
        reg   [2:0]  quarter_3;
        begin
            quarter_0 = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
            quarter_1 = {2'd0, bits[4]} + {2'd0, bits[5]} + {2'd0, bits[6]} + {2'd0, bits[7]};
            quarter_2 = {2'd0, bits[8]} + {2'd0, bits[9]} + {2'd0, bits[10]} + {2'd0, bits[11]};
            quarter_3 = {2'd0, bits[12]} + {2'd0, bits[13]} + {2'd0, bits[14]} + {2'd0, bits[15]};
            count_ones = ({2'd0, quarter_0} + {2'd0, quarter_1}) + ({2'd0, quarter_2} + {2'd0, quarter_3});
        end
    endfunction

    reg [4:0] count_low;
    reg [4:0] count_high;

    always @(posedge clk) begin
        count_low <= count_ones(chunk[15:0]);
        count_high <= count_ones(chunk[31:16]);
    end

    // Sum over the chunks, which arrive at steps 2 to 17
    wire accumulate = counting & (count_step >= 5'd2) & (count_step < COUNT_DONE);

    always @(posedge clk) begin
        if (start) begin
            unsatisfied <= 10'd0;
        end else if (accumulate) begin
            unsatisfied <= unsatisfied + {5'd0, count_low} + {5'd0, count_high};
        end
    end

endmodule
