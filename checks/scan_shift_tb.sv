// Scan shift of every chain of a gateway_ldpc netlist
`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS = 16;
    localparam PERIOD_NS = 4.0;

    reg clk = 1'b0;
    reg rst_n = 1'b1;
    reg scan_en = 1'b1;
    reg [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;
    wire in_ready;
    wire out_valid;
    wire [1:0] out_type;
    wire out_last;
    wire [63:0] out_data;

    gateway_ldpc dut (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(1'b0),
        .in_ready(in_ready),
        .in_type(2'd0),
        .in_data(256'd0),
        .out_valid(out_valid),
        .out_ready(1'b0),
        .out_type(out_type),
        .out_last(out_last),
        .out_data(out_data),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    always #(PERIOD_NS / 2.0) clk = ~clk;

    integer tail [0:CHAINS-1];
    integer length [0:CHAINS-1];
    integer invert [0:CHAINS-1];
    integer checked [0:CHAINS-1];
    integer wrong [0:CHAINS-1];

    // Pattern bit of a chain at a shift, hashed from both, so that a chain
    // that is too long, too short or crossed with another loses bits
    function pattern;
        input integer chain;
        input integer shift;
        reg [31:0] x;
        begin
            x = shift * 32'h9E3779B1 + chain * 32'h7F4A7C15 + 32'h165667B1;
            x = x ^ (x >> 15);
            x = x * 32'h2C1B3C6D;
            x = x ^ (x >> 12);
            pattern = x[7];
        end
    endfunction

    integer chain;
    integer shift;
    integer longest;
    integer shortest;
    integer shifts;
    integer failed;
    reg expected;
    reg seen;

    initial begin
        failed = 0;
        longest = 0;
        shortest = 1 << 30;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("tail_%0d=%%d", chain), tail[chain]) ||
                !$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
                !$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain])) begin
                $display("scan shift: FAIL, chain %0d is not described on the command line", chain);
                $error("chain description missing");
                $finish;
            end
            checked[chain] = 0;
            wrong[chain] = 0;
            if (length[chain] > longest) begin
                longest = length[chain];
            end
            if (length[chain] < shortest) begin
                shortest = length[chain];
            end
        end

        // Two chain lengths of shifts fill every flop twice over
        shifts = 2 * longest + 16;
        @(negedge clk);
        for (shift = 0; shift < shifts; shift = shift + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = pattern(chain, shift);
            end
            @(posedge clk);
            #(PERIOD_NS / 4.0);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (shift + 1 >= length[chain]) begin
                    expected = pattern(chain, shift + 1 - length[chain]) ^ invert[chain][0];
                    seen = scan_out[tail[chain]];
                    checked[chain] = checked[chain] + 1;
                    if (seen !== expected) begin
                        if (wrong[chain] == 0) begin
                            $display("scan shift: chain %0d, bit %0d left scan_out[%0d] as %b after %0d shifts, expected %b",
                                     chain, shift + 1 - length[chain], tail[chain], seen, shift + 1, expected);
                        end
                        wrong[chain] = wrong[chain] + 1;
                    end
                end
            end
            @(negedge clk);
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("scan shift: chain %0d to scan_out[%0d], %0d flops, %0s, %0d bits checked, %0d wrong",
                     chain, tail[chain], length[chain], invert[chain] ? "inverting" : "non-inverting",
                     checked[chain], wrong[chain]);
            if (wrong[chain] != 0 || checked[chain] == 0) begin
                failed = failed + 1;
            end
        end
        if (failed != 0) begin
            $display("scan shift: FAIL, %0d of %0d chains lost bits", failed, CHAINS);
            $error("scan shift failed");
        end else begin
            $display("scan shift: PASS, %0d chains of %0d to %0d flops, %0d shifts at %.1f ns, every bit out after its chain's length",
                     CHAINS, shortest, longest, shifts, PERIOD_NS);
        end
        $finish;
    end

endmodule
