# Project checks on the RTL and on the netlist of the final layout

include tools/simulator.mk

CHECK_THREADS := 4
CHECK_TIMEOUT := 300
CHECK_BUILD_TIMEOUT := 1200
CHECK_PYTHON ?= python3
CHECK_BUILD ?= build/checks
CHECK_DEF ?= build/flow/final/$(TOP).def
CHECK_CHAIN_FILE ?= $(FLOW_RESULTS)/scan_chains.txt
CHECK_RTL_FILES ?= $(RTL_FILES)
CHECK_REVISION ?= 1
CHECK_SCAN_ARGS ?=

# Kit views. The DEF uses the via rules of the flow platform's technology
# LEF, which the kit's own copy lacks.
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
              $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
              $(foreach macro,$(MACROS),$(CHECK_KIT)/sg13g2_sram/lef/$(macro).lef)
CHECK_CELL_LIB := $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECK_CELL_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                     $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECK_MACRO_MODELS ?= $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                      $(foreach macro,$(MACROS),$(CHECK_KIT)/sg13g2_sram/verilog/$(macro).v)
CHECK_CLOCK_GATE := tb/models/sg13g2_slgcp_1.sv

.PHONY: checks check-scan check-reset check-bist checks-selftest checks-always

checks: check-scan check-reset check-bist

# One check at a time, so that the model builds keep to CHECK_THREADS
.NOTPARALLEL: checks checks-selftest

# $(call check_run,COMMAND,LOG,WORD) runs COMMAND under the time limit. It
# passes on exit code 0 with a line "WORD PASS" and no "WORD FAIL".
check_run = timeout $(CHECK_TIMEOUT) $(1) > $(2) 2>&1; status=$$?; \
  grep -E '^chain |^march |samples of|$(3) (PASS|FAIL)' $(2); \
  test $$status -eq 0 && grep -qx '$(3) PASS' $(2) && ! grep -q '$(3) FAIL' $(2) \
  || { echo "$(3) check failed with exit code $$status, see $(2)"; false; }

# Netlist of the layout. It is written on every run but replaced only when
# its text changes, so the simulation models are rebuilt only for a new layout.
CHECK_DEF_NETLIST := $(CHECK_BUILD)/netlist/$(TOP).v
CHECK_NETLIST ?= $(CHECK_DEF_NETLIST)

$(CHECK_DEF_NETLIST): checks-always
	@test -f $(CHECK_DEF) || { echo "no layout at $(CHECK_DEF)"; exit 1; }
	mkdir -p $(dir $@)
	CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$@.new \
	  timeout $(CHECK_TIMEOUT) openroad -exit -no_init -threads $(CHECK_THREADS) checks/netlist.tcl \
	  > $(dir $@)netlist.log 2>&1 || { tail -n 20 $(dir $@)netlist.log; exit 1; }
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Cell models from the Liberty functions, for the two-state simulator
CHECK_CELLS := $(CHECK_BUILD)/netlist/cells.v

$(CHECK_CELLS): $(CHECK_CELL_LIB)
	mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(dir $@)cells.log 2>&1 \
	  || { cat $(dir $@)cells.log; exit 1; }

# Gate-level testbenches, one model each. The C++ is compiled without
# optimization, which takes a quarter of the time, because the runs are short.
CHECK_GATE_SOURCES = $(CHECK_MACRO_MODELS) $(CHECK_CLOCK_GATE) $(CHECK_CELLS) $(CHECK_NETLIST)

$(CHECK_BUILD)/%/obj/model: checks/%_tb.sv $(CHECK_GATE_SOURCES)
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	timeout $(CHECK_BUILD_TIMEOUT) verilator --binary --timing -j $(CHECK_THREADS) --build-jobs $(CHECK_THREADS) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN -DFUNCTIONAL -DCHECK_REVISION=$(CHECK_REVISION) \
	  --timescale 1ns/1ps --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --top-module $*_tb --Mdir $(dir $@) -o model \
	  $(CHECK_GATE_SOURCES) $< > $(dir $@)../build.log 2>&1 || { tail -n 30 $(dir $@)../build.log; exit 1; }

# Scan shift through every chain
CHECK_SCAN := $(CHECK_BUILD)/scan_shift

CHECK_RANDOM_START := +verilator+rand+reset+2 +verilator+seed+1

check-scan: $(CHECK_SCAN)/obj/model
	$(CHECK_PYTHON) checks/scan_chains.py $(CHECK_SCAN_ARGS) $(CHECK_CHAIN_FILE) $(CHECK_NETLIST) > $(CHECK_SCAN)/lengths
	$(call check_run,$(CHECK_SCAN)/obj/model $$(cat $(CHECK_SCAN)/lengths) $(CHECK_RANDOM_START),$(CHECK_SCAN)/scan.log,SCAN)

# Reset from an unknown state, on the RTL and on the netlist
CHECK_RESET := $(CHECK_BUILD)/reset_xcheck

check-reset: $(CHECK_NETLIST)
	mkdir -p $(CHECK_RESET)
	printf '%s\n' $(CHECK_MACRO_MODELS) $(CHECK_CLOCK_GATE) $(CHECK_RTL_FILES) checks/reset_xcheck_tb.sv \
	  > $(CHECK_RESET)/rtl.f
	printf '%s\n' $(CHECK_MACRO_MODELS) $(CHECK_CELL_MODELS) $(CHECK_NETLIST) checks/reset_xcheck_tb.sv \
	  > $(CHECK_RESET)/netlist.f
	@echo "RTL:"; \
	$(call check_run,$(call four_state_sim,reset_xcheck_tb,$(CHECK_RESET)/rtl.f) -DCHECK_REVISION=$(CHECK_REVISION),$(CHECK_RESET)/rtl.log,RESET); \
	  rtl=$$?; echo "Netlist:"; \
	$(call check_run,$(call four_state_gate_sim,reset_xcheck_tb,$(CHECK_RESET)/netlist.f) -DCHECK_REVISION=$(CHECK_REVISION),$(CHECK_RESET)/netlist.log,RESET); \
	  netlist=$$?; test $$rtl -eq 0 -a $$netlist -eq 0

# Memory BIST through the register port
CHECK_BIST := $(CHECK_BUILD)/bist_netlist

check-bist: $(CHECK_BIST)/obj/model
	$(call check_run,$(CHECK_BIST)/obj/model $(CHECK_RANDOM_START),$(CHECK_BIST)/bist.log,BIST)

# Every check must fail on a damaged copy, and for the reason planted there.
# $(call check_damaged,TARGET AND SETTINGS,LOG,PATTERN,WHAT) runs the check
# and lists a miss unless it fails with PATTERN in LOG.
CHECK_SELFTEST := $(CHECK_BUILD)/selftest
CHECK_TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECK_BROKEN_CHAIN := 3
CHECK_STUCK_MODEL := RM_IHPSG13_1P_256x16_c2_bm_bist.v

check_damaged = mkdir -p $(dir $(strip $(2))); $(MAKE) -f $(CHECK_TOP_MAKEFILE) --no-print-directory $(1) > $(strip $(2)).make.log 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && grep -qE '$(strip $(3))' $(2); then echo "ok   $(strip $(4))"; \
  else echo "MISS $(strip $(4)) (exit code $$status, see $(strip $(2)))"; echo "$(strip $(4))" >> $(CHECK_SELFTEST)/missed; fi

checks-selftest: $(CHECK_DEF_NETLIST)
	rm -rf $(CHECK_SELFTEST)
	mkdir -p $(CHECK_SELFTEST)
	touch $(CHECK_SELFTEST)/missed

	$(CHECK_PYTHON) checks/damage.py broken-chain $(CHECK_CHAIN_FILE) $(CHECK_DEF_NETLIST) \
	  $(CHECK_SELFTEST)/broken_chain.v --chain $(CHECK_BROKEN_CHAIN) --position 400
	@$(call check_damaged,check-scan CHECK_BUILD=$(CHECK_SELFTEST)/scan CHECK_NETLIST=$(CHECK_SELFTEST)/broken_chain.v,\
	  $(CHECK_SELFTEST)/scan/scan_shift/scan.log,^chain $(CHECK_BROKEN_CHAIN) on clk: .* [1-9][0-9]* mismatches,\
	  check-scan fails on a flop bypassed in chain $(CHECK_BROKEN_CHAIN))

	$(CHECK_PYTHON) checks/damage.py unreset-rtl $(CHECK_SELFTEST)/rtl $(CHECK_RTL_FILES) \
	  --file tolerance_check.sv --register res_valid
	@$(call check_damaged,check-reset CHECK_BUILD=$(CHECK_SELFTEST)/reset_rtl \
	  CHECK_RTL_FILES="$(addprefix $(CHECK_SELFTEST)/rtl/,$(notdir $(CHECK_RTL_FILES)))",\
	  $(CHECK_SELFTEST)/reset_rtl/reset_xcheck/rtl.log,RESET FAIL: [1-9][0-9]* samples,\
	  check-reset fails on RTL whose res_valid register has no reset)

	$(CHECK_PYTHON) checks/damage.py unreset-flop $(CHECK_DEF_NETLIST) $(CHECK_SELFTEST)/unreset.v \
	  --flop 'u_tolcheck\.res_valid\$$.*'
	@$(call check_damaged,check-reset CHECK_BUILD=$(CHECK_SELFTEST)/reset_netlist CHECK_NETLIST=$(CHECK_SELFTEST)/unreset.v,\
	  $(CHECK_SELFTEST)/reset_netlist/reset_xcheck/netlist.log,RESET FAIL: [1-9][0-9]* samples,\
	  check-reset fails on a netlist whose res_valid flop has no reset)

	$(CHECK_PYTHON) checks/damage.py unreset-flop $(CHECK_DEF_NETLIST) $(CHECK_SELFTEST)/sync_first.v \
	  --flop 'u_core_reset\.stages\[0\]\$$_DFF_PN0_'
	$(CHECK_PYTHON) checks/damage.py unreset-flop $(CHECK_SELFTEST)/sync_first.v $(CHECK_SELFTEST)/unreset_sync.v \
	  --flop 'u_core_reset\.stages\[1\]\$$_DFF_PN0_'
	@$(call check_damaged,check-reset CHECK_BUILD=$(CHECK_SELFTEST)/reset_sync CHECK_NETLIST=$(CHECK_SELFTEST)/unreset_sync.v,\
	  $(CHECK_SELFTEST)/reset_sync/reset_xcheck/netlist.log,RESET FAIL: [1-9][0-9]* samples,\
	  check-reset fails on a netlist whose core reset synchronizer flops have no reset)

	$(CHECK_PYTHON) checks/damage.py unreset-flop $(CHECK_DEF_NETLIST) $(CHECK_SELFTEST)/reg_sync_first.v \
	  --flop 'u_reg_reset\.stages\[0\]\$$_DFF_PN0_'
	$(CHECK_PYTHON) checks/damage.py unreset-flop $(CHECK_SELFTEST)/reg_sync_first.v $(CHECK_SELFTEST)/unreset_reg_sync.v \
	  --flop 'u_reg_reset\.stages\[1\]\$$_DFF_PN0_'
	@$(call check_damaged,check-reset CHECK_BUILD=$(CHECK_SELFTEST)/reg_reset_sync CHECK_NETLIST=$(CHECK_SELFTEST)/unreset_reg_sync.v,\
	  $(CHECK_SELFTEST)/reg_reset_sync/reset_xcheck/netlist.log,RESET FAIL: ,\
	  check-reset fails on a netlist whose register-side reset synchronizer flops have no reset)

	$(CHECK_PYTHON) checks/damage.py stuck-bit $(filter %/$(CHECK_STUCK_MODEL),$(CHECK_MACRO_MODELS)) \
	  $(CHECK_SELFTEST)/$(CHECK_STUCK_MODEL) --bit 4
	@$(call check_damaged,check-bist CHECK_BUILD=$(CHECK_SELFTEST)/bist \
	  CHECK_MACRO_MODELS="$(filter-out %/$(CHECK_STUCK_MODEL),$(CHECK_MACRO_MODELS)) $(CHECK_SELFTEST)/$(CHECK_STUCK_MODEL)",\
	  $(CHECK_SELFTEST)/bist/bist_netlist/bist.log,BIST FAIL: .*BIST_FAIL 0x00000800,\
	  check-bist fails on a stuck bit in the tolerance table and names that macro)

	@echo "$$((6 - $$(wc -l < $(CHECK_SELFTEST)/missed))) passed, $$(wc -l < $(CHECK_SELFTEST)/missed) failed"
	test ! -s $(CHECK_SELFTEST)/missed
