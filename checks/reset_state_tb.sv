// Reset of a gateway_ldpc netlist from an unknown state, then one codeword
`timescale 1ns/1ps

module reset_state_tb;

    localparam PERIOD_NS = 0.709;
    localparam READY_EDGES = 8;
    localparam CODEWORD_BEATS = 40;
    localparam OUTPUT_BEATS = 34;
    localparam WATCHDOG_CYCLES = 6000;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg in_valid = 1'b0;
    reg [1:0] in_type = 2'd0;
    reg [255:0] in_data = 256'd0;
    reg out_ready = 1'b1;
    wire in_ready;
    wire out_valid;
    wire [1:0] out_type;
    wire out_last;
    wire [63:0] out_data;
    wire [15:0] scan_out;

    gateway_ldpc dut (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .in_type(in_type),
        .in_data(in_data),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_type(out_type),
        .out_last(out_last),
        .out_data(out_data),
        .scan_en(1'b0),
        .scan_in(16'd0),
        .scan_out(scan_out)
    );

    always #(PERIOD_NS / 2.0) clk = ~clk;

    reg [259:0] input_beats [0:255];
    reg [67:0] output_beats [0:255];
    string vectors;
    integer reset_edges;
    integer codeword;
    integer failures = 0;
    integer unknown_cycles = 0;
    integer ready_edge = 0;
    integer released = 0;
    integer cycle;
    integer sent;
    integer taken;
    integer index;
    reg accepted;
    reg [3:0] unknown_seen = 4'd0;
    string summary;
    string unknown_names;
    integer wrong_beats = 0;

    // Control outputs after the release, in every cycle
    always @(negedge clk) begin
        if (released && ^{in_ready, out_valid, out_type, out_last} === 1'bx) begin
            unknown_seen = unknown_seen | {^in_ready === 1'bx, ^out_valid === 1'bx, ^out_type === 1'bx, ^out_last === 1'bx};
            if (unknown_cycles == 0) begin
                $display("reset state: first unknown control output at cycle %0d after the release: in_ready %b, out_valid %b, out_type %b, out_last %b",
                         released, in_ready, out_valid, out_type, out_last);
            end
            unknown_cycles = unknown_cycles + 1;
        end
        if (released) begin
            released = released + 1;
        end
    end

    // Output beats against the model's, sampled between edges where they are stable
    always @(negedge clk) begin
        if (released && out_valid === 1'b1 && out_ready) begin
            if (taken >= OUTPUT_BEATS) begin
                $display("reset state: output beat %0d, beyond the codeword's %0d", taken, OUTPUT_BEATS);
                failures = failures + 1;
            end else if ({out_last, out_type, out_data} !== {output_beats[taken][66], output_beats[taken][65:64], output_beats[taken][63:0]}) begin
                $display("reset state: output beat %0d is %b %0d %h, expected %b %0d %h", taken, out_last, out_type, out_data,
                         output_beats[taken][66], output_beats[taken][65:64], output_beats[taken][63:0]);
                failures = failures + 1;
                wrong_beats = wrong_beats + 1;
            end
            taken = taken + 1;
        end
    end

    initial begin
        if (!$value$plusargs("reset_edges=%d", reset_edges)) begin
            reset_edges = 4;
        end
        if (!$value$plusargs("codeword=%d", codeword)) begin
            codeword = 1;
        end
        if (!$value$plusargs("vectors=%s", vectors)) begin
            vectors = "tests/cases/clean";
        end
        $readmemh({vectors, ".in.hex"}, input_beats);
        $readmemh({vectors, ".out.hex"}, output_beats);
        taken = 0;

        // Reset from an unknown state
        repeat (reset_edges) begin
            @(posedge clk);
            #(PERIOD_NS / 4.0);
            if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
                $display("reset state: in_ready %b and out_valid %b during reset", in_ready, out_valid);
                failures = failures + 1;
            end
        end
        @(negedge clk);
        rst_n = 1'b1;
        released = 1;

        // in_ready within eight edges of the first one with rst_n high
        for (cycle = 1; cycle <= READY_EDGES && ready_edge == 0; cycle = cycle + 1) begin
            @(posedge clk);
            #(PERIOD_NS / 4.0);
            if (in_ready === 1'b1) begin
                ready_edge = cycle;
            end
        end
        if (ready_edge == 0) begin
            $display("reset state: in_ready is %b %0d edges after the release", in_ready, READY_EDGES);
            failures = failures + 1;
        end

        // One codeword of the set, then its output beats
        if (codeword && ready_edge != 0) begin
            sent = 0;
            index = 0;
            cycle = 0;
            @(negedge clk);
            while (sent < CODEWORD_BEATS && cycle < WATCHDOG_CYCLES) begin
                in_valid = 1'b1;
                in_type = input_beats[index][257:256];
                in_data = input_beats[index][255:0];
                accepted = in_ready === 1'b1;
                @(negedge clk);
                cycle = cycle + 1;
                if (accepted) begin
                    sent = sent + 1;
                    index = index + 1;
                end
            end
            in_valid = 1'b0;
            if (sent < CODEWORD_BEATS) begin
                $display("reset state: %0d of %0d input beats taken in %0d cycles", sent, CODEWORD_BEATS, WATCHDOG_CYCLES);
                failures = failures + 1;
            end
            for (cycle = 0; cycle < WATCHDOG_CYCLES && taken < OUTPUT_BEATS; cycle = cycle + 1) begin
                @(negedge clk);
            end
            if (taken < OUTPUT_BEATS) begin
                $display("reset state: %0d of %0d output beats after %0d cycles", taken, OUTPUT_BEATS, WATCHDOG_CYCLES);
                failures = failures + 1;
            end
        end
        repeat (16) @(negedge clk);

        if (unknown_cycles != 0) begin
            failures = failures + 1;
        end
        unknown_names = "";
        if (unknown_seen[3]) begin
            unknown_names = {unknown_names, " in_ready"};
        end
        if (unknown_seen[2]) begin
            unknown_names = {unknown_names, " out_valid"};
        end
        if (unknown_seen[1]) begin
            unknown_names = {unknown_names, " out_type"};
        end
        if (unknown_seen[0]) begin
            unknown_names = {unknown_names, " out_last"};
        end
        summary = ready_edge ? $sformatf("in_ready 1 after edge %0d with rst_n high", ready_edge) :
                               $sformatf("in_ready not 1 within %0d edges with rst_n high", READY_EDGES);
        summary = {summary, $sformatf(", control outputs unknown in %0d of %0d cycles", unknown_cycles, released - 1)};
        if (unknown_cycles != 0) begin
            summary = {summary, " at", unknown_names};
        end
        if (codeword && ready_edge != 0) begin
            summary = {summary, $sformatf(", %0d of %0d output beats of one codeword taken, %0d unlike the model's",
                                          taken, OUTPUT_BEATS, wrong_beats)};
        end else begin
            summary = {summary, ", no codeword sent"};
        end
        if (failures != 0) begin
            $display("reset state: FAIL, %0s", summary);
            $error("reset state failed");
        end else begin
            $display("reset state: PASS, %0s", summary);
        end
        $finish;
    end

endmodule
