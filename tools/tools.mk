# Tools of the project, and the synthesis and equivalence rules

GATESYN := gatesyn
EQCHECK := eqcheck
OPENROAD_EXE := $(shell command -v laypnr)
export OPENROAD_EXE
# The router's own commands for the layout scripts that need them (ECO 2)
ROUTER_EXTRAS := $(abspath tools/router_extras.tcl)
export ROUTER_EXTRAS

# Synthesis
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := $(SYNTH_DIR)/$(TOP).sdc
SYNTH_STAGES := $(SYNTH_DIR)/stages

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(SDC_FILES)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	TOP=$(TOP) LIB_FILES="$(SLOW_LIB_FILES)" LEF_FILES="$(LEF_FILES)" RTL_FILES="$(RTL_FILES)" \
	SDC_FILE=$(FUNC_SDC) $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|ERROR|Note: \[(FLOW-04[0-6]|PROOF-001))' $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/summary.txt

# Synthesis of ECO 1's patched copy of the RTL (make eco-source), with the
# released script and settings. Its netlist is the ECO's reference for the
# changed registers and the sign-off's synthesized netlist.
ECO_SYNTH_DIR := build/eco1/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_SYNTH_RTL := $(patsubst rtl/%,build/eco1/src/rtl/%,$(RTL_FILES))

$(ECO_SYNTH_NETLIST): tools/synth.tcl $(ECO_SYNTH_RTL) $(SDC_FILES)
	rm -rf $(ECO_SYNTH_DIR)/stages
	mkdir -p $(ECO_SYNTH_DIR)
	TOP=$(TOP) LIB_FILES="$(SLOW_LIB_FILES)" LEF_FILES="$(LEF_FILES)" RTL_FILES="$(ECO_SYNTH_RTL)" \
	SDC_FILE=$(FUNC_SDC) $(GATESYN) tools/synth.tcl $(ECO_SYNTH_DIR) $(THREADS) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|ERROR|Note: \[(FLOW-04[0-6]|PROOF-001))' $(ECO_SYNTH_DIR)/synth.log || true
	cat $(ECO_SYNTH_DIR)/summary.txt

# Synthesis of ECO 2's patched copy (make eco2-source), with the same script and settings: the
# reference of the metal-only change and the sign-off's synthesized netlist of revision 0x03
ECO2_SYNTH_DIR := build/eco2/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/$(TOP).v
ECO2_SYNTH_RTL := $(patsubst rtl/%,build/eco2/src/rtl/%,$(RTL_FILES))

$(ECO2_SYNTH_NETLIST): tools/synth.tcl $(ECO2_SYNTH_RTL) $(SDC_FILES)
	rm -rf $(ECO2_SYNTH_DIR)/stages
	mkdir -p $(ECO2_SYNTH_DIR)
	TOP=$(TOP) LIB_FILES="$(SLOW_LIB_FILES)" LEF_FILES="$(LEF_FILES)" RTL_FILES="$(ECO2_SYNTH_RTL)" \
	SDC_FILE=$(FUNC_SDC) $(GATESYN) tools/synth.tcl $(ECO2_SYNTH_DIR) $(THREADS) > $(ECO2_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|ERROR|Note: \[(FLOW-04[0-6]|PROOF-001))' $(ECO2_SYNTH_DIR)/synth.log || true
	cat $(ECO2_SYNTH_DIR)/summary.txt

# Synthesis of ECO 3's patched copy (make eco3-source), with the same script and settings: the
# reference of the register bridge repair and the sign-off's synthesized netlist of ECO 3
ECO3_SYNTH_DIR := build/eco3/synth
ECO3_SYNTH_NETLIST := $(ECO3_SYNTH_DIR)/$(TOP).v
ECO3_SYNTH_RTL := $(patsubst rtl/%,build/eco3/src/rtl/%,$(RTL_FILES))

$(ECO3_SYNTH_NETLIST): tools/synth.tcl $(ECO3_SYNTH_RTL) $(SDC_FILES)
	rm -rf $(ECO3_SYNTH_DIR)/stages
	mkdir -p $(ECO3_SYNTH_DIR)
	TOP=$(TOP) LIB_FILES="$(SLOW_LIB_FILES)" LEF_FILES="$(LEF_FILES)" RTL_FILES="$(ECO3_SYNTH_RTL)" \
	SDC_FILE=$(FUNC_SDC) $(GATESYN) tools/synth.tcl $(ECO3_SYNTH_DIR) $(THREADS) > $(ECO3_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(ECO3_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|ERROR|Note: \[(FLOW-04[0-6]|PROOF-001))' $(ECO3_SYNTH_DIR)/synth.log || true
	cat $(ECO3_SYNTH_DIR)/summary.txt

# Equivalence of the synthesized netlist with the RTL. The checker refuses
# paths through a link and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
EQCHECK_DIR := build/eqcheck
EQCHECK_RESULT := $(EQCHECK_DIR)/passed
EQCHECK_INPUTS := $(EQCHECK_DIR)/in

# The reference keeps no scan outputs, and the netlist copy has them as wires.
$(EQCHECK_INPUTS)/netlist.v: $(SYNTH_NETLIST) $(RTL_FILES)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_INPUTS)
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIB_FILES)) --remove-port scan_out \
	  --findings $(EQCHECK_INPUTS)/reference.findings -o $(EQCHECK_INPUTS)/reference.v $(RTL_FILES) \
	  > $(EQCHECK_DIR)/reference.log 2>&1 || { cat $(EQCHECK_DIR)/reference.log; exit 1; }
	! grep -E '^(z|undriven|full_case|parallel_case|latch|stop) ' $(EQCHECK_INPUTS)/reference.findings \
	  || { echo "these reference findings need a review of golden_x and three_state in the job"; exit 1; }
	cp -r $(SYNTH_STAGES) $(EQCHECK_INPUTS)/stages
	perl -0pe 's/,\s*scan_out\b//; s/\boutput(\s+\[7:0\]\s+scan_out;)/wire$$1/' $(SYNTH_NETLIST) > $@
	! grep -qE '^\s*output.*\bscan_out\b' $@

comma := ,
empty :=
space := $(empty) $(empty)

$(EQCHECK_RESULT): $(EQCHECK_INPUTS)/netlist.v tools/eqcheck.yaml
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBERTY_FILES@|$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIB_FILES)))|' \
	  -e 's|@THREADS@|$(THREADS)|' tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep 'Verdict' eqcheck.out; exit $$status
	touch $@

# Tool-neutral names for the top Makefile
.PHONY: equivalence equivalence-placed
equivalence: $(EQCHECK_RESULT)
equivalence-placed: eqcheck-placed
TOOL_BUILD_DIRS = $(EQCHECK_DIR) $(EQCHECK_FAULT_DIR) $(PLACED_EQCHECK_DIR)

# The same job on a netlist with one extractor gate swapped must not pass,
# and must name that gate. Without a reset in the job a real difference can
# end as exit 2 (no answer) rather than 1, so both count when the gate is named.
EQCHECK_FAULT_DIR := build/eqcheck_fault

.PHONY: eqcheck-fault
eqcheck-fault: $(EQCHECK_RESULT)
	rm -rf $(EQCHECK_FAULT_DIR)
	cp -r $(EQCHECK_DIR) $(EQCHECK_FAULT_DIR)
	rm -f $(EQCHECK_FAULT_DIR)/passed
	perl -0pi -e 's/\bsg13g2_nand2_1(\s+(\S+)\s+\((?:(?!\);).)*?\\u_extractor\.)/sg13g2_nor2_1$$1/s and print STDERR "$$2\n"' \
	  $(EQCHECK_FAULT_DIR)/in/netlist.v 2> $(EQCHECK_FAULT_DIR)/swapped.txt
	test -s $(EQCHECK_FAULT_DIR)/swapped.txt
	cd $$(realpath $(EQCHECK_FAULT_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -E 'Verdict|suspect' eqcheck.out; \
	  test $$status -eq 1 -o $$status -eq 2 && grep -q "suspect: $$(cat swapped.txt) " eqcheck.out

# Equivalence of the last netlist of the placement flow with the RTL. The
# router's database is handed over as DEF, and the open timer writes its
# netlist; scan is held off by the job's scan_en constant.
PLACED_EQCHECK_DIR := build/eqcheck_placed
PLACED_NETLIST := $(PLACED_EQCHECK_DIR)/placed.v
OPENROAD_OPEN := openroad
PLACED_LEF_FILES = $(CELL_LEF_DIR)/sg13g2_tech.lef $(CELL_LEF_DIR)/sg13g2_stdcell.lef \
                   $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)

$(PLACED_NETLIST): $(PLACED_DEF)
	mkdir -p $(PLACED_EQCHECK_DIR)
	printf 'read_lef %s\n' $(PLACED_LEF_FILES) > $(PLACED_EQCHECK_DIR)/write_netlist.tcl
	printf 'read_def %s\nwrite_verilog %s\n' $(PLACED_DEF) $@ >> $(PLACED_EQCHECK_DIR)/write_netlist.tcl
	$(OPENROAD_OPEN) -exit -no_init $(PLACED_EQCHECK_DIR)/write_netlist.tcl > $(PLACED_EQCHECK_DIR)/write_netlist.log 2>&1 \
	  || { tail -n 20 $(PLACED_EQCHECK_DIR)/write_netlist.log; exit 1; }

.PHONY: eqcheck-placed
eqcheck-placed: $(EQCHECK_INPUTS)/netlist.v $(PLACED_NETLIST)
	rm -rf $(PLACED_EQCHECK_DIR)/run
	mkdir -p $(PLACED_EQCHECK_DIR)/run/in
	cp $(EQCHECK_INPUTS)/reference.v* $(PLACED_EQCHECK_DIR)/run/in/
	cp -r $(SYNTH_STAGES) $(PLACED_EQCHECK_DIR)/run/in/stages
	perl -0pe 's/,\s*scan_out\b//; s/\boutput(\s+\[7:0\]\s+scan_out;)/wire$$1/' $(PLACED_NETLIST) \
	  > $(PLACED_EQCHECK_DIR)/run/in/netlist.v
	! grep -qE '^\s*output.*\bscan_out\b' $(PLACED_EQCHECK_DIR)/run/in/netlist.v
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBERTY_FILES@|$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIB_FILES)))|' \
	  -e 's|@THREADS@|$(THREADS)|' tools/eqcheck.yaml > $(PLACED_EQCHECK_DIR)/run/job.yaml
	cd $$(realpath $(PLACED_EQCHECK_DIR)/run) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep 'Verdict' eqcheck.out; exit $$status

# Every executable that the build calls, present before anything runs
.PHONY: check-tools
check-tools:
	@for tool in signoff verilator yosys openroad sta strace klayout $(GATESYN) $(EQCHECK) laypnr poppy; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@test -d $(PDK_ROOT)/ihp-sg13g2 || { echo "missing $(PDK_ROOT)/ihp-sg13g2"; exit 1; }
	@test -f $(FLOW_HOME)/Makefile || { echo "missing $(FLOW_HOME)/Makefile"; exit 1; }
	@echo "tools present"
