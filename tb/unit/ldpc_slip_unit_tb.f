-Irtl
rtl/ldpc_clock_gate.v
rtl/ldpc_regfile_64x64.v
rtl/ldpc_slip_belief_array.v
rtl/ldpc_slip_marginalizer.v
rtl/ldpc_slip_evidence.v
rtl/ldpc_slip_neighbour.v
rtl/ldpc_slip_normalizer.v
rtl/ldpc_slip_unit.v
tb/cells/ICGx2_ASAP7_75t_L.v
macros/fakeregfile_64x64.v
tb/unit/ldpc_slip_unit_tb.sv
