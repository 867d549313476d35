rtl/ldpc_column_rom.v
rtl/ldpc_ram_64x256.v
rtl/ldpc_reset_tree.v
rtl/ldpc_input_loader.v
rtl/ldpc_llr_banks.v
rtl/ldpc_status_queue.v
rtl/ldpc_syndrome.v
rtl/ldpc_output_packer.v
macros/fakeram7_64x256.v
tb/unit/ldpc_io_tb.sv
