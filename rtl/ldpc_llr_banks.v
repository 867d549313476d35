// Ping-pong channel LLR banks: the loader writes one while the core reads the other
module ldpc_llr_banks (
    input  wire         clk,

    input  wire         load_valid,
    input  wire         load_bank,
    input  wire [5:0]   load_column,
    input  wire [255:0] load_data,

    input  wire         read_valid,
    input  wire         read_bank,
    input  wire [5:0]   read_column,
    output wire [255:0] read_data
);

    localparam integer SELECT_COPIES = 8;
    localparam integer SLICE = 256 / SELECT_COPIES;

    wire         load_0 = load_valid & ~load_bank;
    wire         load_1 = load_valid & load_bank;
    wire         read_0 = read_valid & ~read_bank;
    wire         read_1 = read_valid & read_bank;
    wire [255:0] bank_data_0;
    wire [255:0] bank_data_1;

    ldpc_ram_64x256 u_llr_bank_0 (
        .clk          (clk),
        .enable       (load_0 | read_0),
        .write_enable (load_0),
        .address      (load_0 ? load_column : read_column),
        .write_data   (load_data),
        .read_data    (bank_data_0)
    );

    ldpc_ram_64x256 u_llr_bank_1 (
        .clk          (clk),
        .enable       (load_1 | read_1),
        .write_enable (load_1),
        .address      (load_1 ? load_column : read_column),
        .write_data   (load_data),
        .read_data    (bank_data_1)
    );

    // Bank select, aligned with the wrapper read data
    // Each wrapper holds its last read word, so the select changes only in the
    // cycle in which the new word lands. Eight copies each steer 32 bits.
    reg                     read_pending_1;
    reg                     read_pending_2;
    reg                     read_bank_1;
    reg                     read_bank_2;
    reg [SELECT_COPIES-1:0] read_select_copy;

    always @(posedge clk) begin
        read_pending_1 <= read_valid;
        read_bank_1 <= read_bank;
        read_pending_2 <= read_pending_1;
        read_bank_2 <= read_bank_1;
        if (read_pending_2) begin
            read_select_copy <= {SELECT_COPIES{read_bank_2}};
        end
    end

    genvar slice;
    generate
        for (slice = 0; slice < SELECT_COPIES; slice = slice + 1) begin : g_read_slice
            assign read_data[slice*SLICE +: SLICE] = read_select_copy[slice]
                ? bank_data_1[slice*SLICE +: SLICE]
                : bank_data_0[slice*SLICE +: SLICE];
        end
    endgenerate

endmodule
