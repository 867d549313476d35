# Tool commands of the flow; the Makefile and scripts name only these variables

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Synthesis at the slow corner, LVT and SLVT, macros' views last
KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(KIT_LIB_DIR)/fakeregfile_64x64.lib $(KIT_LIB_DIR)/fakeregfile_128x64.lib $(KIT_LIB_DIR)/fakeram7_64x256.lib

# $(call run_synthesis,file list,sdc,netlist,report folder)
run_synthesis = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) $(SYNTH_LIBS)

# $(call run_layout,stage script)
run_layout = $(LAYOUT_TOOL) -exit $(1)

TOOL_SCRIPTS = tools/tools.mk tools/synth.tcl

# $(call run_simulation,threads,top module,files and plusargs,optional file list)
run_simulation = $(SIM_TOOL) sim --threads $(1) --build-threads $(1) --timescale 1ns/1ps --top $(2) $(3) $(if $(4),-f $(4))

# Late-path breakdown for flow/timing_ends.tcl
PATH_BREAKDOWN = tools/path_breakdown.tcl
