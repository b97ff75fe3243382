# Virus power with glitches from a timed run of the final netlist, outside make signoff

GLITCH_DIR ?= build/glitch
GLITCH_NETLIST ?= $(HANDOFF_NETLIST)
GLITCH_DEF ?= $(HANDOFF_DEF)
GLITCH_RTL ?= $(HANDOFF_RTL)
GLITCH_RUN ?= $(HANDOFF_SIGNOFF)
GLITCH_TB ?= $(if $(HANDOFF_SOURCE),build/$(HANDOFF_SOURCE)/src/tb,tb)
GLITCH_TEST ?= virus
GLITCH_PERIOD_NS ?= 8.333
GLITCH_RUN_TIMEOUT ?= 10800
GLITCH_PYTHON ?= python3
GLITCH_PLOT_PYTHON ?= $(IR_PYTHON)
GLITCH_IR_THREADS ?= 3
GLITCH_RUN_NAME ?= R5

# Power corner and analysis of the sign-off run. Its SRAM power views (A_DOUT arcs made
# combinational) and port loads are read from its folder, so that the analysis is exactly the
# run's; the calibration below shows that it is.
GLITCH_CORNER := typ
GLITCH_SPEF ?= $(GLITCH_RUN)/parasitics/$(CORNER_CELLS_$(GLITCH_CORNER)).spef
GLITCH_TIMING_LIBS = $(call corner_libs,$(GLITCH_CORNER))
GLITCH_POWER_LIBS = $(PLATFORM_HOME)/lib/sg13g2_stdcell_$(CORNER_CELLS_$(GLITCH_CORNER)).lib \
  $(sort $(wildcard $(GLITCH_RUN)/power/macro*.lib))
GLITCH_PORTS_SDC ?= $(GLITCH_RUN)/power/ports.sdc
GLITCH_REFERENCE_POWER ?= $(GLITCH_RUN)/power/instances.tsv
GLITCH_REFERENCE_ACTIVITY ?= $(GLITCH_RUN)/activity/activity.tcl

# The specification's drop limit per rail at this factor on the virus power
GLITCH_IR_FACTOR := 1.25
GLITCH_IR_LIMIT := 0.02
GLITCH_SUPPLY := 1.2

GLITCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GLITCH_SCOPE := savory_edc_tb.dut
GLITCH_TOPS := savory_edc_tb glitch_dump

.PHONY: glitch-power glitch-sdf glitch-selftest glitch-inputs

glitch-inputs:
	@for file in $(GLITCH_NETLIST) $(GLITCH_DEF) $(GLITCH_SPEF) $(GLITCH_PORTS_SDC) $(GLITCH_REFERENCE_POWER) \
	  $(GLITCH_REFERENCE_ACTIVITY) $(GLITCH_TB)/savory_edc_tb.sv $(GLITCH_RTL)/savory_edc.sv; do \
	  test -f $$file || { echo "missing input $$file"; exit 1; }; done
	@test $(words $(GLITCH_POWER_LIBS)) -eq 5 || { echo "expected four SRAM power views in $(GLITCH_RUN)/power"; exit 1; }

# Delays of the netlist at the power corner
GLITCH_SDF := $(GLITCH_DIR)/savory_edc.sdf

$(GLITCH_SDF): flow/glitch/write_sdf.tcl | glitch-inputs
	mkdir -p $(GLITCH_DIR)
	GLITCH_LIBS="$(GLITCH_TIMING_LIBS)" GLITCH_NETLIST=$(GLITCH_NETLIST) GLITCH_SPEF=$(GLITCH_SPEF) \
	  GLITCH_SDC=$(FUNC_SDC) GLITCH_SDF=$@.new \
	  timeout 1800 sta -no_init -no_splash -threads 1 -exit flow/glitch/write_sdf.tcl > $(GLITCH_DIR)/sdf.log 2>&1 \
	  || { tail -n 20 $(GLITCH_DIR)/sdf.log; exit 1; }
	mv $@.new $@

glitch-sdf: $(GLITCH_SDF)

# Sources of the gate-level bench: the SRAMs as the testbench models them, the kit's cells with
# their specify blocks and the netlist
$(GLITCH_DIR)/files.f: | glitch-inputs
	mkdir -p $(GLITCH_DIR)
	printf '%s\n' $(GLITCH_TB)/sram_bench_pkg.sv \
	  $(GLITCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(GLITCH_TB)/models/sram_macros.sv \
	  $(GLITCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(GLITCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(GLITCH_NETLIST) $(GLITCH_TB)/savory_edc_tb.sv > $@

# $(call glitch_bench_ok,LOG) passes on a bench pass and exit code 0
glitch_bench_ok = grep -qx 'BENCH PASS' $(1) && grep -qx 'exit 0' $(1) && ! grep -q 'BENCH FAIL' $(1)
glitch_bench_args = +test=$(GLITCH_TEST) +period_ns=$(GLITCH_PERIOD_NS)

# The window comes from a zero-delay run of the whole test, as the bench prints it
$(GLITCH_DIR)/window.txt: $(GLITCH_DIR)/files.f
	mkdir -p $(GLITCH_DIR)/bench
	{ timeout $(GLITCH_RUN_TIMEOUT) $(call zero_delay_gate_sim,savory_edc_tb,$<) $(glitch_bench_args); \
	  echo "exit $$?"; } > $(GLITCH_DIR)/bench/run.log 2>&1
	$(call glitch_bench_ok,$(GLITCH_DIR)/bench/run.log) || { tail -n 20 $(GLITCH_DIR)/bench/run.log; exit 1; }
	awk '/^FIGURE window_start_ns/ {start = $$3} /^FIGURE window_end_ns/ {end = $$3} \
	  END {if (start == "" || end == "") exit 1; print start, end}' $(GLITCH_DIR)/bench/run.log > $@

# The timed run records the window in parts, one run each, side by side, since recording the
# nets slows it about sevenfold. Each part runs the test from its start; all but the last stop
# at their part's end, and the last one runs to the bench's verdict.
GLITCH_PARTS := 1 2 3
GLITCH_LAST_PART := $(lastword $(GLITCH_PARTS))
# $(call glitch_bound,K): the end of part K in ns, part 0 ending at the window's start
glitch_bound = $(shell awk -v part=$(1) -v parts=$(words $(GLITCH_PARTS)) \
  '{printf "%.3f", $$1 + ($$2 - $$1) * part / parts}' $(GLITCH_DIR)/window.txt)
glitch_stop_ps = $(shell awk -v part=$(1) -v parts=$(words $(GLITCH_PARTS)) \
  '{printf "%d", ($$1 + ($$2 - $$1) * part / parts) * 1000 + 1000}' $(GLITCH_DIR)/window.txt)

$(GLITCH_DIR)/timed/part%/run.log: $(GLITCH_DIR)/files.f $(GLITCH_SDF) $(GLITCH_DIR)/window.txt flow/glitch/dump.sv
	rm -rf $(@D)
	mkdir -p $(@D)
	/usr/bin/time -f 'wall %e s, peak %M KB' -o $(@D)/time.txt \
	  timeout $(GLITCH_RUN_TIMEOUT) $(call timed_gate_sim,$(GLITCH_TOPS),$< flow/glitch/dump.sv,$(GLITCH_SCOPE),$(GLITCH_SDF)) \
	  $(glitch_bench_args) +dump_vcd=$(@D)/window.vcd +dump_from_ns=$(call glitch_bound,$(shell echo $$(($* - 1)))) \
	  +dump_to_ns=$(call glitch_bound,$*) \
	  $(if $(filter $*,$(GLITCH_LAST_PART)),,$(call sim_stop_ps,$(call glitch_stop_ps,$*),$(@D)/status.txt)) \
	  > $@.new 2>&1; echo "exit $$?" >> $@.new
	cat $(@D)/time.txt
	! grep -E 'ERROR|BENCH FAIL|[Ff]atal' $@.new
	$(if $(filter $*,$(GLITCH_LAST_PART)),$(call glitch_bench_ok,$@.new),$(call sim_stopped_at_limit,$(@D)/status.txt)) \
	  || { tail -n 5 $@.new; echo "the timed run of the bench failed, see $@.new"; exit 1; }
	grep '^FIGURE window' $(GLITCH_DIR)/bench/run.log > $(@D)/window.expected
	$(if $(filter $*,$(GLITCH_LAST_PART)),grep '^FIGURE window' $@.new | cmp -s - $(@D)/window.expected \
	  || { echo "the timed run's window differs from the zero-delay run's"; exit 1; })
	mv $@.new $@

$(GLITCH_DIR)/zero/part1/run.log: $(GLITCH_DIR)/files.f $(GLITCH_DIR)/window.txt flow/glitch/dump.sv
	rm -rf $(@D)
	mkdir -p $(@D)
	/usr/bin/time -f 'wall %e s, peak %M KB' -o $(@D)/time.txt \
	  timeout $(GLITCH_RUN_TIMEOUT) $(call zero_delay_gate_sim,$(GLITCH_TOPS),$< flow/glitch/dump.sv) \
	  $(glitch_bench_args) +dump_vcd=$(@D)/window.vcd +dump_from_ns=$(call glitch_bound,0) \
	  +dump_to_ns=$(call glitch_bound,$(words $(GLITCH_PARTS))) > $@.new 2>&1; echo "exit $$?" >> $@.new
	cat $(@D)/time.txt
	$(call glitch_bench_ok,$@.new) || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@

# Toggles and state times of each part's nets. A value counts once time has moved on.
GLITCH_COUNTER := $(GLITCH_DIR)/bin/vcd_saif

$(GLITCH_COUNTER): flow/glitch/vcd_saif.cpp
	mkdir -p $(@D)
	g++ -O2 -std=c++17 -Wall -Werror -o $@ $<

$(GLITCH_DIR)/%/activity.saif: $(GLITCH_DIR)/%/run.log $(GLITCH_COUNTER)
	/usr/bin/time -f 'wall %e s, peak %M KB' -o $(@D)/count_time.txt \
	  $(GLITCH_COUNTER) $(@D)/window.vcd $(GLITCH_SCOPE) $@.new
	mv $@.new $@

GLITCH_TIMED_SAIF = $(foreach part,$(GLITCH_PARTS),$(GLITCH_DIR)/timed/part$(part)/activity.saif)
GLITCH_ZERO_SAIF = $(GLITCH_DIR)/zero/part1/activity.saif

# Every cell delay and wire delay of the SDF applied in the timed run
$(GLITCH_DIR)/timed/annotation.txt: $(GLITCH_DIR)/timed/part$(GLITCH_LAST_PART)/run.log flow/glitch/annotation.py \
  tools/sim_annotation.py
	$(sim_annotation_counts) $< > $(@D)/counts.txt
	$(GLITCH_PYTHON) flow/glitch/annotation.py --sdf $(GLITCH_SDF) --netlist $(GLITCH_NETLIST) \
	  --counts $(@D)/counts.txt > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# Net and pin activity, and the instance power by the sign-off run's analysis
$(GLITCH_DIR)/timed/pins.tsv: $(GLITCH_TIMED_SAIF)
$(GLITCH_DIR)/zero/pins.tsv: $(GLITCH_ZERO_SAIF)
$(GLITCH_DIR)/timed/pins.tsv $(GLITCH_DIR)/zero/pins.tsv: flow/glitch/activity.py flow/glitch/netlist.py
	$(GLITCH_PYTHON) flow/glitch/activity.py --saif $(filter %.saif,$^) --scope $(subst .,/,$(GLITCH_SCOPE)) --netlist $(GLITCH_NETLIST) \
	  --window-ns $(file < $(GLITCH_DIR)/window.txt) --nets $(@D)/nets.tsv --pins $@.new
	mv $@.new $@

# The sign-off run's own activity, read through the same analysis
$(GLITCH_DIR)/signoff/pins.tsv: flow/glitch/signoff_activity.py | glitch-inputs
	mkdir -p $(@D)
	$(GLITCH_PYTHON) flow/glitch/signoff_activity.py $(GLITCH_REFERENCE_ACTIVITY) $@.new
	mv $@.new $@

$(GLITCH_DIR)/%/instances.txt: $(GLITCH_DIR)/%/pins.tsv flow/glitch/power.tcl
	GLITCH_POWER_LIBS="$(GLITCH_POWER_LIBS)" GLITCH_NETLIST=$(GLITCH_NETLIST) GLITCH_SPEF=$(GLITCH_SPEF) \
	  GLITCH_PORTS_SDC=$(GLITCH_PORTS_SDC) GLITCH_ACTIVITY=$< GLITCH_OUT=$(@D) \
	  timeout 1800 sta -no_init -no_splash -threads 1 -exit flow/glitch/power.tcl > $(@D)/power.log 2>&1 \
	  || { tail -n 20 $(@D)/power.log; exit 1; }
	grep -qx 'UNANNOTATED 0' $(@D)/power.log || { grep -E '^(PINS|UNANNOTATED)' $(@D)/power.log; \
	  echo "pins without activity, see $(@D)/unannotated.txt"; exit 1; }

# Power and toggles by unit, with the lanes' multipliers apart
GLITCH_REPORT := $(GLITCH_DIR)/report
GLITCH_REPORT_INPUTS = --netlist $(GLITCH_NETLIST) --def $(GLITCH_DEF) --lef $(LAYOUT_LEFS) \
  --rtl $(GLITCH_RTL)/savory_edc.sv --reference-power $(GLITCH_REFERENCE_POWER) --reference-name $(GLITCH_RUN_NAME)

$(GLITCH_REPORT)/units.txt: $(GLITCH_DIR)/timed/instances.txt $(GLITCH_DIR)/zero/instances.txt \
  $(GLITCH_DIR)/signoff/instances.txt $(GLITCH_DIR)/timed/annotation.txt flow/glitch/report.py
	mkdir -p $(@D)
	$(GLITCH_PYTHON) flow/glitch/report.py $(GLITCH_REPORT_INPUTS) \
	  --timed-nets $(GLITCH_DIR)/timed/nets.tsv --zero-nets $(GLITCH_DIR)/zero/nets.tsv \
	  --timed-power $(GLITCH_DIR)/timed/instances.txt --zero-power $(GLITCH_DIR)/zero/instances.txt \
	  --calibration-power $(GLITCH_DIR)/signoff/instances.txt --out $(@D) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# Static drop per rail at 1.25 times each power, by the what-if's solver with no layer changed,
# which gives the sign-off drop exactly for the sign-off power table. The two solver sessions
# run one after the other, after every simulation, to keep to the thread budget.
GLITCH_IR := $(GLITCH_DIR)/ir

$(GLITCH_IR)/%/VDD_none.csv: $(GLITCH_IR)/%/power.tsv flow/ir_whatif.tcl
	LAYOUT_LEFS="$(LAYOUT_LEFS)" IR_DEF=$(GLITCH_DEF) IR_POWER=$< IR_SUPPLY=$(GLITCH_SUPPLY) IR_GROUP=none \
	  IR_OUT=$(@D) timeout 3600 openroad -exit -no_init -threads $(GLITCH_IR_THREADS) flow/ir_whatif.tcl \
	  > $(@D)/solver.log 2>&1 || { tail -n 20 $(@D)/solver.log; exit 1; }
	test -s $(@D)/VSS_none.csv

$(GLITCH_IR)/glitch/power.tsv: $(GLITCH_DIR)/timed/instances.txt flow/glitch/power_table.py | $(GLITCH_REPORT)/units.txt
	mkdir -p $(@D)
	$(GLITCH_PYTHON) flow/glitch/power_table.py --report $< --netlist $(GLITCH_NETLIST) --factor $(GLITCH_IR_FACTOR) --out $@

$(GLITCH_IR)/reference/VDD_none.csv: | $(GLITCH_IR)/glitch/VDD_none.csv
$(GLITCH_IR)/reference/power.tsv: flow/glitch/power_table.py | glitch-inputs
	mkdir -p $(@D)
	$(GLITCH_PYTHON) flow/glitch/power_table.py --table $(GLITCH_REFERENCE_POWER) --netlist $(GLITCH_NETLIST) \
	  --factor $(GLITCH_IR_FACTOR) --out $@

GLITCH_IR_INPUTS = --glitch $(GLITCH_IR)/glitch --reference $(GLITCH_IR)/reference \
  --supply $(GLITCH_SUPPLY) --factor $(GLITCH_IR_FACTOR) \
  --glitch-mw $$(awk -F, '$$1 == "total" {print $$6}' $(GLITCH_REPORT)/units.csv) \
  --reference-mw $$(awk -F, '$$1 == "total" {print $$4}' $(GLITCH_REPORT)/units.csv) \
  --reference-name $(GLITCH_RUN_NAME) --def $(GLITCH_DEF) --lef $(LAYOUT_LEFS) \
  --note "Corner $(CORNER_CELLS_$(GLITCH_CORNER)), parasitics of $(GLITCH_RUN) (drawn, no fill), SRAMs timed by their Liberty views through the SDF."

$(GLITCH_IR)/ir_summary.txt: $(GLITCH_IR)/glitch/VDD_none.csv $(GLITCH_IR)/reference/VDD_none.csv \
  $(GLITCH_REPORT)/units.txt flow/glitch/ir_map.py $(IR_VENV)/requirements.txt
	$(GLITCH_PLOT_PYTHON) flow/glitch/ir_map.py $(GLITCH_IR_INPUTS) --limit-share $(GLITCH_IR_LIMIT) --out $(GLITCH_IR)

glitch-power: $(GLITCH_DIR)/timed/annotation.txt $(GLITCH_REPORT)/units.txt $(GLITCH_IR)/ir_summary.txt
	@grep -H wall $(GLITCH_DIR)/timed/part*/time.txt $(GLITCH_DIR)/zero/part1/time.txt

# Each check must fail on a damaged copy, for the planted reason: an SDF that lacks one
# instance's delays, activity with one net left out, timed activity with the toggles of a
# lane's multipliers taken away, zero-delay power with one SRAM idle, and a drop limit of 0.2%.
# The counter must give the known counts of a made-up dump and other counts once a change is lost.
GLITCH_SELFTEST := $(GLITCH_DIR)/selftest
GLITCH_SELFTEST_STOP_PS := 2000000

# $(call glitch_must_fail,COMMAND,LOG,PATTERN,WHAT)
glitch_must_fail = $(1) > $(2) 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && grep -qE '$(strip $(3))' $(2); then echo "ok   $(strip $(4))"; \
  else echo "MISS $(strip $(4)) (exit code $$status, see $(strip $(2)))"; echo "$(strip $(4))" >> $(GLITCH_SELFTEST)/missed; fi

glitch-selftest: $(GLITCH_SDF) $(GLITCH_DIR)/files.f $(GLITCH_DIR)/timed/pins.tsv $(GLITCH_REPORT)/units.txt \
  $(GLITCH_IR)/ir_summary.txt $(GLITCH_COUNTER) flow/glitch/test_counter.py flow/glitch/damage.py
	rm -rf $(GLITCH_SELFTEST)
	mkdir -p $(GLITCH_SELFTEST)
	touch $(GLITCH_SELFTEST)/missed
	$(GLITCH_PYTHON) flow/glitch/test_counter.py $(GLITCH_COUNTER) $(GLITCH_SELFTEST)/counter \
	  || echo "counter" >> $(GLITCH_SELFTEST)/missed
	$(GLITCH_PYTHON) flow/glitch/damage.py drop-cell $(GLITCH_SDF) $(GLITCH_SELFTEST)/damaged.sdf
	timeout 600 $(call timed_gate_sim,savory_edc_tb,$(GLITCH_DIR)/files.f,$(GLITCH_SCOPE),$(GLITCH_SELFTEST)/damaged.sdf) \
	  $(call sim_stop_ps,$(GLITCH_SELFTEST_STOP_PS),$(GLITCH_SELFTEST)/status.txt) $(glitch_bench_args) \
	  > $(GLITCH_SELFTEST)/run.log 2>&1 || true
	$(sim_annotation_counts) $(GLITCH_SELFTEST)/run.log > $(GLITCH_SELFTEST)/counts.txt
	@$(call glitch_must_fail,$(GLITCH_PYTHON) flow/glitch/annotation.py --sdf $(GLITCH_SELFTEST)/damaged.sdf \
	  --netlist $(GLITCH_NETLIST) --counts $(GLITCH_SELFTEST)/counts.txt,$(GLITCH_SELFTEST)/annotation.log,\
	  FAIL .*instances have no delays in the SDF,the annotation check fails on an SDF without one instance)
	@$(call glitch_must_fail,$(GLITCH_PYTHON) flow/glitch/annotation.py --sdf $(GLITCH_SDF) \
	  --netlist $(GLITCH_NETLIST) --counts $(GLITCH_SELFTEST)/counts.txt,$(GLITCH_SELFTEST)/annotation_run.log,\
	  FAIL (instances_none is [1-9]|iopath_applied is),the annotation check fails on a run that missed one instance's delays)
	$(GLITCH_PYTHON) flow/glitch/damage.py drop-net $(firstword $(GLITCH_TIMED_SAIF)) $(GLITCH_SELFTEST)/no_net.saif
	@$(call glitch_must_fail,$(GLITCH_PYTHON) flow/glitch/activity.py \
	  --saif $(GLITCH_SELFTEST)/no_net.saif $(wordlist 2,$(words $(GLITCH_TIMED_SAIF)),$(GLITCH_TIMED_SAIF)) \
	  --scope $(subst .,/,$(GLITCH_SCOPE)) --netlist $(GLITCH_NETLIST) --window-ns $(file < $(GLITCH_DIR)/window.txt) \
	  --nets $(GLITCH_SELFTEST)/nets.tsv --pins $(GLITCH_SELFTEST)/pins.tsv,$(GLITCH_SELFTEST)/activity.log,\
	  nets of the netlist have no activity,the activity reader fails on a net left out)
	$(GLITCH_PYTHON) flow/glitch/damage.py still-lane $(GLITCH_DIR)/timed/nets.tsv $(GLITCH_REPORT)/multipliers.txt \
	  $(GLITCH_SELFTEST)/still_nets.tsv
	@$(call glitch_must_fail,$(GLITCH_PYTHON) flow/glitch/report.py $(GLITCH_REPORT_INPUTS) \
	  --timed-nets $(GLITCH_SELFTEST)/still_nets.tsv --zero-nets $(GLITCH_DIR)/zero/nets.tsv \
	  --timed-power $(GLITCH_DIR)/timed/instances.txt --zero-power $(GLITCH_DIR)/zero/instances.txt \
	  --out $(GLITCH_SELFTEST)/report,$(GLITCH_SELFTEST)/report.log,\
	  FAIL .*toggle.* less with delays,the comparison fails on timed activity with a lane's multiplier toggles taken away)
	$(GLITCH_PYTHON) flow/glitch/damage.py idle-macro $(GLITCH_DIR)/zero/instances.txt $(GLITCH_SELFTEST)/idle_macro.txt
	@$(call glitch_must_fail,$(GLITCH_PYTHON) flow/glitch/report.py $(GLITCH_REPORT_INPUTS) \
	  --timed-nets $(GLITCH_DIR)/timed/nets.tsv --zero-nets $(GLITCH_DIR)/zero/nets.tsv \
	  --timed-power $(GLITCH_DIR)/timed/instances.txt --zero-power $(GLITCH_SELFTEST)/idle_macro.txt \
	  --out $(GLITCH_SELFTEST)/report_zero,$(GLITCH_SELFTEST)/report_zero.log,\
	  FAIL zero-delay power .* differs from,the comparison fails on zero-delay power with one SRAM idle)
	@$(call glitch_must_fail,$(GLITCH_PLOT_PYTHON) flow/glitch/ir_map.py $(GLITCH_IR_INPUTS) --limit-share 0.002 \
	  --out $(GLITCH_SELFTEST)/ir,$(GLITCH_SELFTEST)/ir.log,FAIL the worst drop exceeds 2.4 mV,\
	  the drop check fails against a limit of 0.2%)
	@echo "$$((7 - $$(wc -l < $(GLITCH_SELFTEST)/missed))) passed, $$(wc -l < $(GLITCH_SELFTEST)/missed) failed"
	@test ! -s $(GLITCH_SELFTEST)/missed

# The committed maps, each naming the run and the build that made it
GLITCH_DOC_RUN ?=
doc/ir_glitch_%.png: $(GLITCH_IR)/ir_%.png flow/png_note.py
	@test -n "$(GLITCH_DOC_RUN)" || { echo "name the run that made the maps: GLITCH_DOC_RUN=..."; exit 1; }
	$(FLOW_PYTHON) flow/png_note.py $< $@ \
	  "Generated by make $@ (run $(GLITCH_DOC_RUN)) from make glitch-power, drawn by flow/glitch/ir_map.py"
