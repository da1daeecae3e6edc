# Simulator command lines for the project's own simulation scripts
#
#   $(call FOUR_STATE_SIM,file list,top module,seed,defines,plusargs)
#
# poppy compiles and runs in one step, in four states, and exits 1 on $error or a failed assertion. Registers and
# memories start unknown. Specify paths and timing checks are off, so a synthesized or routed netlist runs with the
# kit's cell models, and RTL files without a timescale get 1ns/1ps.

SIM_THREADS ?= 2

FOUR_STATE_SIM = poppy sim -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps -nospecify \
                 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(addprefix +define+,$(4)) $(5)
