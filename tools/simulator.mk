# Four-state simulator for the project's own checks

SIMULATOR := poppy

# $(call four_state_sim,TOP,FILE_LIST) compiles the sources that FILE_LIST
# names and runs TOP at once, from an unknown state. It exits non-zero on
# $error or a failed assertion.
four_state_sim = $(SIMULATOR) sim --top $(1) -f $(2) -DFUNCTIONAL --timescale 1ns/1ps --seed 1 --threads 1

# The same for a gate netlist on the kit's cell models. Their specify blocks
# are left out, because the netlist is simulated without delays.
four_state_gate_sim = $(call four_state_sim,$(1),$(2)) -nospecify
