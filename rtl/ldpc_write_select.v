// Posterior write data, chosen from the write-back word, the slip result and the initial 2L
module ldpc_write_select (
    input  wire         clk,
    input  wire [2:0]   source,
    input  wire [447:0] word,
    input  wire [447:0] slip_result,
    input  wire [255:0] llr,
    output wire [447:0] write_data
);

    localparam integer SLICES = 28;
    localparam integer SLICE_BITS = 16;

    // Initial posterior 2L, sign-extended from the 4-bit LLR
    wire [447:0] initial_word;

    genvar k;
    generate
        for (k = 0; k < 64; k = k + 1) begin : g_element
            wire [3:0] value = llr[4 * k +: 4];

            assign initial_word[7 * k +: 7] = {value[3], value[3], value, 1'b0};
        end
    endgenerate

    // Source selects, copied per 16-bit slice
    genvar s;
    generate
        for (s = 0; s < SLICES; s = s + 1) begin : g_slice
            reg word_copy;
            reg slip_copy;
            reg initial_copy;

            always @(posedge clk) begin
                word_copy <= source[0];
                slip_copy <= source[1];
                initial_copy <= source[2];
            end

            assign write_data[SLICE_BITS * s +: SLICE_BITS] =
                  ({SLICE_BITS{word_copy}} & word[SLICE_BITS * s +: SLICE_BITS])
                | ({SLICE_BITS{slip_copy}} & slip_result[SLICE_BITS * s +: SLICE_BITS])
                | ({SLICE_BITS{initial_copy}} & initial_word[SLICE_BITS * s +: SLICE_BITS]);
        end
    endgenerate

endmodule
