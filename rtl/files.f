rtl/ldpc_clock_gate.v
rtl/ldpc_regfile_64x64.v
rtl/ldpc_regfile_128x64.v
rtl/ldpc_ram_64x256.v
rtl/ldpc_schedule_rom.v
rtl/ldpc_write_order_rom.v
rtl/ldpc_column_rom.v
rtl/ldpc_reset_tree.v
rtl/ldpc_input_loader.v
rtl/ldpc_llr_banks.v
rtl/ldpc_status_queue.v
rtl/ldpc_syndrome.v
rtl/ldpc_output_packer.v
rtl/ldpc_slip_belief_array.v
rtl/ldpc_slip_marginalizer.v
rtl/ldpc_slip_evidence.v
rtl/ldpc_slip_neighbour.v
rtl/ldpc_slip_normalizer.v
rtl/ldpc_slip_unit.v
rtl/ldpc_shifter.v
rtl/ldpc_check_lane.v
rtl/ldpc_lane_group.v
rtl/ldpc_lane_array.v
rtl/ldpc_read_scheduler.v
rtl/ldpc_writeback_scheduler.v
rtl/ldpc_sequencer.v
rtl/ldpc_write_select.v
rtl/gateway_ldpc.v
