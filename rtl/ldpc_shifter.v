// Circulant rotator of one 448-bit posterior word, in two registered stages.
// DIRECTION 0 puts element (r + s) mod 64 on lane r, and DIRECTION 1 undoes that rotation.
// The first stage rotates by s[5:3] x 8 elements and the second by s[2:0], each as three
// levels of 2:1 multiplexers. The shift arrives one cycle ahead of the data and is copied per
// slice of two elements, so that no select drives more than 14 multiplexers.
module ldpc_shifter #(
    parameter integer DIRECTION = 0
) (
    input  wire         clk,
    input  wire [5:0]   shift,
    input  wire [447:0] data_in,
    output reg  [447:0] data_out
);

    localparam integer ELEMENTS = 64;
    localparam integer WIDTH = 7;
    localparam integer SLICES = 32;
    localparam integer SLICE_ELEMENTS = ELEMENTS / SLICES;

    wire [447:0] level_32;
    wire [447:0] level_16;
    wire [447:0] level_8;
    reg  [447:0] middle;
    wire [447:0] level_4;
    wire [447:0] level_2;
    wire [447:0] level_1;

    genvar s;
    genvar e;

    generate
        for (s = 0; s < SLICES; s = s + 1) begin : g_slice
            reg [5:0] shift_first_copy;
            reg [2:0] shift_second_copy;

            // Shift copies
            always @(posedge clk) begin
                shift_first_copy <= shift;
                shift_second_copy <= shift_first_copy[2:0];
            end

            for (e = s * SLICE_ELEMENTS; e < (s + 1) * SLICE_ELEMENTS; e = e + 1) begin : g_element
                // Source elements of each level
                localparam integer FROM_32 = (DIRECTION != 0) ? (e + ELEMENTS - 32) % ELEMENTS : (e + 32) % ELEMENTS;
                localparam integer FROM_16 = (DIRECTION != 0) ? (e + ELEMENTS - 16) % ELEMENTS : (e + 16) % ELEMENTS;
                localparam integer FROM_8 = (DIRECTION != 0) ? (e + ELEMENTS - 8) % ELEMENTS : (e + 8) % ELEMENTS;
                localparam integer FROM_4 = (DIRECTION != 0) ? (e + ELEMENTS - 4) % ELEMENTS : (e + 4) % ELEMENTS;
                localparam integer FROM_2 = (DIRECTION != 0) ? (e + ELEMENTS - 2) % ELEMENTS : (e + 2) % ELEMENTS;
                localparam integer FROM_1 = (DIRECTION != 0) ? (e + ELEMENTS - 1) % ELEMENTS : (e + 1) % ELEMENTS;

                // First stage
                assign level_32[e * WIDTH +: WIDTH] = shift_first_copy[5] ? data_in[FROM_32 * WIDTH +: WIDTH] : data_in[e * WIDTH +: WIDTH];
                assign level_16[e * WIDTH +: WIDTH] = shift_first_copy[4] ? level_32[FROM_16 * WIDTH +: WIDTH] : level_32[e * WIDTH +: WIDTH];
                assign level_8[e * WIDTH +: WIDTH] = shift_first_copy[3] ? level_16[FROM_8 * WIDTH +: WIDTH] : level_16[e * WIDTH +: WIDTH];

                // Second stage
                assign level_4[e * WIDTH +: WIDTH] = shift_second_copy[2] ? middle[FROM_4 * WIDTH +: WIDTH] : middle[e * WIDTH +: WIDTH];
                assign level_2[e * WIDTH +: WIDTH] = shift_second_copy[1] ? level_4[FROM_2 * WIDTH +: WIDTH] : level_4[e * WIDTH +: WIDTH];
                assign level_1[e * WIDTH +: WIDTH] = shift_second_copy[0] ? level_2[FROM_1 * WIDTH +: WIDTH] : level_2[e * WIDTH +: WIDTH];
            end
        end
    endgenerate

    // Stage registers
    always @(posedge clk) begin
        middle <= level_8;
        data_out <= level_1;
    end

endmodule
