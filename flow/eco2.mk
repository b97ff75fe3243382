# ECO 2 checks: the GDS held against the filled GDS of release 1.3 mask by mask, the floorplan
# rules, and the scan, reset and BIST checks on its netlist

ECO2_GDS ?= build/eco2/final/$(TOP).gds
ECO2_MASKS ?= Via1 Metal2 Via2 Metal3
ECO2_REFERENCE_GDS := build/filled/final/$(TOP).gds
ECO2_CHECKS := build/eco2/checks
ECO2_XOR_SELFTEST := build/eco2/xor_selftest
ECO2_XOR_THREADS := 4
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
ECO2_XOR = $(KLAYOUT_PYTHON) flow/eco2/gds_xor.py --threads $(ECO2_XOR_THREADS)

.PHONY: eco2-xor eco2-xor-selftest

# A bare mask name allows every datatype that the kit's layer map gives it (drawing, pin,
# text and fill); a name such as Metal2.filler or a pair such as 10/22 allows only that one.
eco2-xor:
	@test -n "$(KLAYOUT_PYTHON)" || { echo "PYTHON_EXE, a Python with the klayout module, is not set"; exit 1; }
	mkdir -p $(ECO2_CHECKS)
	$(ECO2_XOR) $(ECO2_REFERENCE_GDS) $(ECO2_GDS) --allow $(ECO2_MASKS) --report $(ECO2_CHECKS)/xor.txt

# Small layouts with one difference each, then the filled GDS with one Activ fill square of the
# top cell moved by 0.1 um, which must fail with only Metal2 allowed
eco2-xor-selftest:
	@test -n "$(KLAYOUT_PYTHON)" || { echo "PYTHON_EXE, a Python with the klayout module, is not set"; exit 1; }
	rm -rf $(ECO2_XOR_SELFTEST)
	mkdir -p $(ECO2_XOR_SELFTEST)
	$(KLAYOUT_PYTHON) flow/eco2/test_gds_xor.py --work $(ECO2_XOR_SELFTEST)/small
	$(KLAYOUT_PYTHON) flow/eco2/move_gds_shape.py --gds $(ECO2_REFERENCE_GDS) --layer 1/22 --dx 0.1 \
	  --out $(ECO2_XOR_SELFTEST)/$(TOP).gds
	! $(ECO2_XOR) $(ECO2_REFERENCE_GDS) $(ECO2_XOR_SELFTEST)/$(TOP).gds --allow Metal2 \
	  --report $(ECO2_XOR_SELFTEST)/xor.txt > $(ECO2_XOR_SELFTEST)/xor.log 2>&1
	grep -E '^Activ.filler +1/22 .* changed$$' $(ECO2_XOR_SELFTEST)/xor.txt
	grep '^XOR FAIL Activ.filler 1/22 differ and are not allowed' $(ECO2_XOR_SELFTEST)/xor.txt
	@echo "ok   XOR fails on the filled GDS with one Activ fill square moved"

# Scan chains of ECO 2: the NOSEG flop (spare_6_sg13g2_sdfrbpq_1) sits in chain 0, so the patterns
# of the unchained spare flops match every other cluster's flop and not cluster 6's
ECO2_UNCHAINED := --unchained 'spare_[!6]_*' --unchained 'spare_[0-9][0-9]*'
HANDOFF_UNCHAINED_eco2 = $(ECO2_UNCHAINED)

# The hand-off set of ECO 2 is filled and its manifest lists the masks that the XOR found changed
MANIFEST_OPTIONS_eco2 = --xor "release 1.3=$(ECO2_CHECKS)/xor.txt"
EM_FROZEN_START_eco2 := build/filled/final/$(TOP).def

# The checks read ECO 2's DEF and chain file as they stand. They name neither as a prerequisite,
# because the layout's stages go by file dates and a checkout would otherwise route it again.
ECO2_CHECK_DEF := build/eco2/final/$(TOP).def
ECO2_CHECK_ARGS = CHECK_BUILD=$(ECO2_CHECKS) CHECK_DEF=$(ECO2_CHECK_DEF) CHECK_CHAIN_FILE=$(ECO2_CHAIN_FILE) \
  CHECK_RTL_FILES="$(ECO2_RTL_FILES)" CHECK_REVISION=3 CHECK_SCAN_ARGS="$(ECO2_UNCHAINED)"

.PHONY: eco2-checks eco2-checks-selftest eco2-floorplan eco2-floorplan-selftest

# Floorplan rules of the release on the ECO 2 layout, with the chained NOSEG flop traced in chain 0
eco2-floorplan:
	mkdir -p $(ECO2_CHECKS)
	$(FLOW_PYTHON) flow/check_floorplan.py $(CHECK_FLOORPLAN_ARGS) $(ECO2_UNCHAINED) $(ECO2_CHECK_DEF) \
	  > $(ECO2_CHECKS)/floorplan_check.log 2>&1 || { cat $(ECO2_CHECKS)/floorplan_check.log; exit 1; }
	grep -E '^PASS (utilization|scan chains)|^check_floorplan' $(ECO2_CHECKS)/floorplan_check.log

# With release 1.3's spare pattern the same check must fail on the NOSEG flop, which is chained now,
# and without any pattern on the other spare flops
eco2-floorplan-selftest:
	mkdir -p $(ECO2_CHECKS)/floorplan_selftest
	! $(FLOW_PYTHON) flow/check_floorplan.py $(CHECK_FLOORPLAN_ARGS) --unchained 'spare_*' $(ECO2_CHECK_DEF) \
	  > $(ECO2_CHECKS)/floorplan_selftest/spare_pattern.log 2>&1
	grep -E '1 flops of --unchained are in a chain, such as spare_6_sg13g2_sdfrbpq_1$$' \
	  $(ECO2_CHECKS)/floorplan_selftest/spare_pattern.log
	@echo "ok   floorplan check fails on the chained NOSEG flop under the pattern spare_*"
	! $(FLOW_PYTHON) flow/check_floorplan.py $(CHECK_FLOORPLAN_ARGS) $(ECO2_CHECK_DEF) \
	  > $(ECO2_CHECKS)/floorplan_selftest/no_pattern.log 2>&1
	grep -qE '46 flops are in no chain, such as spare_' $(ECO2_CHECKS)/floorplan_selftest/no_pattern.log
	@echo "ok   floorplan check fails on the other 46 spare flops without a pattern"

# The project's scan shift, reset and BIST checks on the ECO 2 netlist, chains and RTL at revision 0x03
eco2-checks:
	$(MAKE) --no-print-directory checks $(ECO2_CHECK_ARGS)

# The checks' own tests on the ECO 2 netlist, the chain check with release 1.3's spare pattern, and
# the ID check on release 1.3's filled netlist, which must fail against revision 0x03
eco2-checks-selftest:
	$(MAKE) --no-print-directory checks-selftest $(ECO2_CHECK_ARGS)
	! $(FLOW_PYTHON) checks/scan_chains.py --unchained 'spare_*' $(ECO2_CHAIN_FILE) $(ECO2_CHECKS)/netlist/$(TOP).v \
	  > $(ECO2_CHECKS)/selftest/spare_pattern.log 2>&1
	grep -E '^1 flops of --unchained are in a chain, for example spare_6_sg13g2_sdfrbpq_1$$' \
	  $(ECO2_CHECKS)/selftest/spare_pattern.log
	@echo "ok   chain check fails on the chained NOSEG flop under the pattern spare_*"
	! $(MAKE) --no-print-directory check-bist CHECK_BUILD=$(ECO2_BUILD)/checks_filled CHECK_DEF=$(FILLED_FINAL)/$(TOP).def \
	  CHECK_REVISION=3 > $(ECO2_BUILD)/checks_filled.log 2>&1
	grep 'BIST FAIL: ID reads 0x5edc0402, expected 0x5edc0403' $(ECO2_BUILD)/checks_filled/bist_netlist/bist.log
	@echo "ok   check-bist fails on release 1.3's filled netlist against revision 0x03"

# The manifest must stop on an XOR report that failed, and on one that compared another GDS than
# the one handed off (ECO 2 against release 1.3, ECO 3 against release 1.5)
manifest_xor_checks_eco2 := $(ECO2_CHECKS)
manifest_xor_reference_eco2 := $(ECO2_REFERENCE_GDS)
manifest_xor_release_eco2 := release 1.3
manifest_xor_checks_eco3 := build/eco3/checks
manifest_xor_reference_eco3 := $(ECO2_FINAL)/$(TOP).gds
manifest_xor_release_eco3 := release 1.5
ifneq ($(filter $(HANDOFF_SOURCE),eco2 eco3),)
MANIFEST_XOR_CHECKS := $(manifest_xor_checks_$(HANDOFF_SOURCE))
MANIFEST_XOR_REFERENCE := $(manifest_xor_reference_$(HANDOFF_SOURCE))
MANIFEST_XOR_RELEASE := $(manifest_xor_release_$(HANDOFF_SOURCE))
MANIFEST_XOR_DAMAGED := $(HANDOFF_OUT)/manifest_xor_damaged
MANIFEST_XOR = $(KLAYOUT_PYTHON) flow/handoff_readback.py manifest --handoff $(HANDOFF) --signoff $(SIGNOFF_REPORT) \
  --source-def $(HANDOFF_DEF) --id-rtl $(HANDOFF_RTL)/control_regs.sv --reference-lef $(FROZEN_HANDOFF)/$(TOP).lef \
  $(MANIFEST_OPTIONS) --xor "$(MANIFEST_XOR_RELEASE)=$(MANIFEST_XOR_DAMAGED)/$(1).txt" --out $(MANIFEST_XOR_DAMAGED)/MANIFEST.txt \
  > $(MANIFEST_XOR_DAMAGED)/$(1).log 2>&1

.PHONY: manifest-xor-selftest
manifest-xor-selftest: $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef
	rm -rf $(MANIFEST_XOR_DAMAGED)
	mkdir -p $(MANIFEST_XOR_DAMAGED)
	grep -q '^XOR PASS' $(MANIFEST_XOR_CHECKS)/xor.txt
	sed 's/^XOR PASS .*/XOR FAIL Metal5.drawing 67\/0 differ and are not allowed/' $(MANIFEST_XOR_CHECKS)/xor.txt \
	  > $(MANIFEST_XOR_DAMAGED)/failed.txt
	! $(call MANIFEST_XOR,failed)
	grep 'the XOR against $(MANIFEST_XOR_RELEASE) did not pass: XOR FAIL Metal5' $(MANIFEST_XOR_DAMAGED)/failed.log
	@echo "ok   manifest stops on an XOR report that failed"
	sed 's#^second: .*#second: $(MANIFEST_XOR_REFERENCE) (top cell $(TOP))#' $(MANIFEST_XOR_CHECKS)/xor.txt \
	  > $(MANIFEST_XOR_DAMAGED)/other_gds.txt
	! $(call MANIFEST_XOR,other_gds)
	grep 'which is not the GDS handed off' $(MANIFEST_XOR_DAMAGED)/other_gds.log
	test ! -e $(MANIFEST_XOR_DAMAGED)/MANIFEST.txt
	@echo "ok   manifest stops on an XOR report of the reference GDS against itself"
handoff-selftest: manifest-xor-selftest
endif

# The kit's extra DRC rules on ECO 2's GDS, in tiles with the border and counting rule of release
# 1.3's run. The tiles are smaller than there, so that six at a time fit in memory beside other
# runs. Outside make signoff, since it takes hours.
ECO2_DRC_JOBS ?= 6
ECO2_DRC_COLUMNS ?= 6
ECO2_DRC_ROWS ?= 3
ECO2_DRC_GDS ?= $(ECO2_FINAL)/$(TOP).gds
ECO2_DRC_TILES ?= $(abspath $(ECO2_BUILD))/drc_tiles
.PHONY: eco2-drc-extra
eco2-drc-extra: $(ECO2_DRC_GDS)
	rm -rf $(ECO2_DRC_TILES)
	sha256sum $<
	$(KLAYOUT_PYTHON) flow/drc_tiles.py --gds $< --top $(TOP) --deck $(DRC_DECK) \
	  --columns $(ECO2_DRC_COLUMNS) --rows $(ECO2_DRC_ROWS) --border 20 --jobs $(ECO2_DRC_JOBS) \
	  --out $(ECO2_DRC_TILES) --log $(ECO2_DRC_TILES).log
