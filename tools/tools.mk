# Tool commands for the Makefile. Everything that names a tool lives here and in the scripts beside it.
#
#   synthesis     gatesyn, driven by tools/synth.tcl
#   layout        laypnr, which runs the OpenROAD Tcl stages in flow/
#   equivalence   gatesyn ref writes the reference, eqcheck proves the netlist against it (tools/equiv.sh)
#   simulation    poppy

THREADS ?= 4

# Synthesis of a level into a folder, $(call SYNTHESIZE,folder); the script reads its inputs from the SYNTH_*
# variables that the Makefile sets
SYNTHESIZE = gatesyn --run-record $(1)/synth.run.json tools/synth.tcl

# One layout stage: $(call LAYOUT_STAGE,script,log)
LAYOUT_STAGE = laypnr -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# Equivalence of a layout netlist with the RTL, through the synthesized netlist:
# $(call PROVE_EQUAL,level,synthesized netlist,layout netlist,folder,rtl files,liberty files)
PROVE_EQUAL = tools/equiv.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)"

SIMULATE = poppy
