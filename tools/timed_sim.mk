# Gate simulation with the routed delays, for the scan capture test

# $(call run_timed_simulation,threads,top module,files and plusargs,SDF file,instance the SDF describes,macro modules timed at their pins,timing violation report)
run_timed_simulation = $(SIM_TOOL) sim --threads $(1) --build-threads $(1) --timescale 1ns/1ps --top $(2) \
	-neg_tchk -tchk_xgen -sdf max:$(5)=$(4) -sdf_macro $(6) -tchk_report $(7) $(3)
