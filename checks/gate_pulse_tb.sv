// Top-level testbench with every clock gate's output pulses checked against its latched enable
`timescale 1ns/1ps

// Gates seen by the bound checkers
package gate_pulse_record;

    string           names[$];
    bit              opened[$];
    bit              closed[$];
    longint unsigned pulses = 0;
    int unsigned     errors = 0;

    function automatic int unsigned add_gate(input string name);
        names.push_back(name);
        opened.push_back(1'b0);
        closed.push_back(1'b0);
        return names.size() - 1;
    endfunction

endpackage

// One clock gate
// A pulse is legal only at a rising edge of the gate's clock at which the
// enable or the top's scan_en was high through the low phase before it. The
// test enable pin itself is not trusted, because a fault there is what the
// check is for.
module gate_pulse_monitor (
    input wire clock,
    input wire enable,
    input wire gated_clock
);

    localparam integer REPORT_LIMIT = 20;

    int unsigned index;
    string       name;
    logic        held;
    logic        held_at_edge;
    realtime     edge_time;
    realtime     pulse_time;
    int unsigned phase_pulses = 0;

    // Gate's path, without this instance
    initial begin
        int last_dot;

        name = $sformatf("%m");
        last_dot = name.len() - 1;
        while (last_dot > 0 && name[last_dot] != ".") begin
            last_dot--;
        end
        name = name.substr(0, last_dot - 1);
        index = gate_pulse_record::add_gate(name);
    end

    task automatic report(input string message, input realtime at);
        gate_pulse_record::errors++;
        if (gate_pulse_record::errors <= REPORT_LIMIT) begin
            gateway_ldpc_gate_pulse_tb.bench.fail($sformatf("gate %s %s at %0.3f ns", name, message, at));
        end
    endtask

    // Latch of the gate
    always @(clock or enable or gateway_ldpc_gate_pulse_tb.bench.scan_en) begin
        if (!clock) begin
            held = enable | gateway_ldpc_gate_pulse_tb.bench.scan_en;
        end
    end

    always @(posedge clock) begin
        edge_time = $realtime;
        held_at_edge = held;
    end

    // An unknown output before reset is not a pulse.
    always @(posedge gated_clock) begin
        if (gated_clock === 1'b1) begin
            if (clock !== 1'b1) begin
                report("pulsed with its clock low", $realtime);
            end else begin
                phase_pulses++;
                pulse_time = $realtime;
            end
        end
    end

    // Judge each high phase at its end
    always @(negedge clock) begin
        gate_pulse_record::pulses += phase_pulses;
        if (phase_pulses > 1) begin
            report($sformatf("pulsed %0d times in one high phase of its clock", phase_pulses), edge_time);
        end else if (phase_pulses == 1 && pulse_time != edge_time) begin
            report($sformatf("pulsed %0.3f ns after the clock edge", pulse_time - edge_time), pulse_time);
        end else if (phase_pulses == 1 && held_at_edge === 1'b0) begin
            report("pulsed with enable and scan_en low", edge_time);
        end else if (phase_pulses == 0 && held_at_edge === 1'b1) begin
            report("blocked an edge with enable or scan_en high", edge_time);
        end else if (held_at_edge === 1'b1) begin
            gate_pulse_record::opened[index] = 1'b1;
        end else if (held_at_edge === 1'b0) begin
            gate_pulse_record::closed[index] = 1'b1;
        end
        phase_pulses = 0;
    end

endmodule

module gateway_ldpc_gate_pulse_tb;

    localparam integer EXPECTED_GATES = 52;

    // The top-level bench runs as its plusargs say
    gateway_ldpc_tb bench ();

    // Bound to the kit's gate cell, one in each clock gate wrapper, because the
    // mutant runs flatten the design and keep only the cell's name.
    bind ICGx2_ASAP7_75t_L gate_pulse_monitor pulse_check (
        .clock       (CLK),
        .enable      (ENA),
        .gated_clock (GCLK)
    );

    final begin
        int unsigned gates;
        int unsigned opened;
        int unsigned closed;

        gates = gate_pulse_record::names.size();
        opened = 0;
        closed = 0;
        for (int i = 0; i < gates; i++) begin
            opened += gate_pulse_record::opened[i];
            closed += gate_pulse_record::closed[i];
        end
        $display("gate pulse: %0d gates seen, %0d opened, %0d closed, %0d pulses checked, %0d errors",
            gates, opened, closed, gate_pulse_record::pulses, gate_pulse_record::errors);

        if (gates != EXPECTED_GATES) begin
            bench.fail($sformatf("gate pulse: %0d clock gates seen, expected %0d", gates, EXPECTED_GATES));
        end

        // The workload runs long enough for every gate to open and to close.
        if (bench.test_name == "workload") begin
            for (int i = 0; i < gates; i++) begin
                if (!gate_pulse_record::opened[i]) begin
                    bench.fail($sformatf("gate pulse: gate %s never opened", gate_pulse_record::names[i]));
                end
                if (!gate_pulse_record::closed[i]) begin
                    bench.fail($sformatf("gate pulse: gate %s never closed", gate_pulse_record::names[i]));
                end
            end
        end
    end

endmodule
