// Top-level testbench runs with the clock gates held open at random through scan_en
`timescale 1ns/1ps

module gateway_ldpc_gates_open_tb;

    // The top-level bench runs as its plusargs say
    gateway_ldpc_tb bench ();

    // Open bursts
    // In the RTL, scan_en reaches only the test enables of the clock gates, and a
    // gate held open must give release 1.1's behaviour, so every check of the bench
    // has to pass whatever scan_en does. It changes at falling edges, like the
    // bench's own inputs, in bursts of 1 to 16 cycles.
    logic        open_all = 1'b0;
    int unsigned random_state;
    int unsigned burst_left = 0;
    int unsigned open_cycles = 0;
    int unsigned cycles = 0;

    initial begin
        int unsigned seed;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        random_state = 32'h9e37_79b9 ^ seed;
        force bench.scan_en = open_all;
    end

    always @(negedge bench.clk) begin
        if (burst_left == 0) begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 17);
            random_state = random_state ^ (random_state << 5);
            open_all = random_state[31];
            burst_left = 1 + {28'd0, random_state[3:0]};
        end
        burst_left--;
        cycles++;
        if (open_all) begin
            open_cycles++;
        end
    end

    final begin
        $display("gates open: scan_en high in %0d of %0d cycles", open_cycles, cycles);
    end

endmodule
