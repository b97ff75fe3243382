# Four-state simulator for the project's own checks

SIMULATOR := poppy

# $(call four_state_sim,TOP,FILE_LIST) compiles the sources that FILE_LIST
# names and runs TOP at once, from an unknown state. It exits non-zero on
# $error or a failed assertion.
four_state_sim = $(SIMULATOR) sim --top $(1) -f $(2) -DFUNCTIONAL --timescale 1ns/1ps --seed 1 --threads 1

# The same for a gate netlist on the kit's cell models. Their specify blocks
# are left out, because the netlist is simulated without delays.
four_state_gate_sim = $(call four_state_sim,$(1),$(2)) -nospecify

# Gate netlist runs for the glitch power, with several tops: $(call timed_gate_sim,TOPS,FILE_LIST,SCOPE,SDF)
# annotates SDF at the testbench's instance SCOPE and keeps the cells' specify blocks. The static
# timer writes each delay as (min::max) with no typical value, so the max field is taken; without
# derates the two are equal. The wire delays into the top's output ports are annotated too.
# Timing checks only report, so a violation never turns a value into x.
sim_tops = $(foreach top,$(1),--top $(top))
timed_gate_sim = $(SIMULATOR) sim $(call sim_tops,$(1)) -f $(2) --timescale 1ns/1ps --seed 1 --threads 1 \
  -sdf max:$(3)=$(4) -sdf_port_wires
zero_delay_gate_sim = $(SIMULATOR) sim $(call sim_tops,$(1)) -f $(2) --timescale 1ns/1ps --seed 1 --threads 1 -nospecify
# End a run at TIME ps and write how it ended to FILE; the test passes on a run that reached
# that time
sim_stop_ps = -timeout $(1) --status $(2) --status-ended
sim_stopped_at_limit = grep -q '^timeout ' $(1)
# The annotation and timing check counts of a run log, as 'name value' lines
sim_annotation_counts = python3 tools/sim_annotation.py

# Second testbench tops on the sign-off bench's simulator, with the options of tb/run_bench.sh,
# which builds savory_edc_tb alone: $(call bench_top_build,TOP,FOLDER,SOURCES) builds FOLDER/TOP.
# A run stops at the first failed assertion or $error unless bench_top_keep_going is among its
# plusargs, and each such failure prints a line that holds bench_top_failure.
BENCH_SIMULATOR := verilator
bench_top_build = $(BENCH_SIMULATOR) --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --timescale 1ns/1ps --top-module $(1) --Mdir $(2) -o $(1) $(3)
bench_top_keep_going = +verilator+error+limit+10000
bench_top_failure = %Error
