# Equivalence of a netlist with the RTL, scan held off

EQUIV_TOOL_SCRIPTS = tools/equiv.mk tools/equiv.sh

# The proof goes through the synthesized netlist, whose registers the layout
# netlist keeps by name.
# $(call run_equivalence,netlist,work folder,budget in seconds)
run_equivalence = tools/equiv.sh $(1) $(B)/synth/$(DESIGN).v $(2) $(FILE_LIST) $(3) $(SYNTH_LIBS)
