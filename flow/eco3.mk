# ECO 3 checks: the GDS held against ECO 2's mask by mask, the fill and density checks, the
# floorplan rules, and the scan, reset and BIST checks on its netlist. The scan chains, spare
# pattern and ID are those of ECO 2.

ECO3_GDS ?= $(ECO3_FINAL)/$(TOP).gds
ECO3_MASKS ?= Via1 Metal2 Via2 Metal3 Via3 Metal4
ECO3_REFERENCE_GDS := $(ECO2_FINAL)/$(TOP).gds
ECO3_CHECKS := $(ECO3_BUILD)/checks
ECO3_XOR_SELFTEST := $(ECO3_BUILD)/xor_selftest

.PHONY: eco3-xor eco3-xor-selftest eco3-fill-checks eco3-checks eco3-checks-selftest eco3-floorplan \
  eco3-floorplan-selftest

eco3-xor:
	@test -n "$(KLAYOUT_PYTHON)" || { echo "PYTHON_EXE, a Python with the klayout module, is not set"; exit 1; }
	mkdir -p $(ECO3_CHECKS)
	$(ECO2_XOR) $(ECO3_REFERENCE_GDS) $(ECO3_GDS) --allow $(ECO3_MASKS) --report $(ECO3_CHECKS)/xor.txt

# ECO 2's GDS with one Metal1 fill square of the top cell moved by 0.1 um must fail with ECO 3's
# masks allowed
eco3-xor-selftest:
	@test -n "$(KLAYOUT_PYTHON)" || { echo "PYTHON_EXE, a Python with the klayout module, is not set"; exit 1; }
	rm -rf $(ECO3_XOR_SELFTEST)
	mkdir -p $(ECO3_XOR_SELFTEST)
	$(KLAYOUT_PYTHON) flow/eco2/move_gds_shape.py --gds $(ECO3_REFERENCE_GDS) --layer 8/22 --dx 0.1 \
	  --out $(ECO3_XOR_SELFTEST)/$(TOP).gds
	! $(ECO2_XOR) $(ECO3_REFERENCE_GDS) $(ECO3_XOR_SELFTEST)/$(TOP).gds --allow $(ECO3_MASKS) \
	  --report $(ECO3_XOR_SELFTEST)/xor.txt > $(ECO3_XOR_SELFTEST)/xor.log 2>&1
	grep -E '^Metal1.filler +8/22 .* changed$$' $(ECO3_XOR_SELFTEST)/xor.txt
	grep '^XOR FAIL Metal1.filler 8/22 differ and are not allowed' $(ECO3_XOR_SELFTEST)/xor.txt
	@echo "ok   XOR fails on ECO 2's GDS with one Metal1 fill square moved"

# Fill and density checks of release 1.3 on ECO 3's GDS
$(ECO3_CHECKS)/fill_check.txt: $(ECO3_FINAL)/$(TOP).gds flow/filled/fill_check.py
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) flow/filled/fill_check.py --gds $< $(FILL_CHECK_ARGS) > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

$(ECO3_CHECKS)/density/%.csv: $(ECO3_FINAL)/$(TOP).gds flow/filled/density_map.py
	mkdir -p $(@D)
	$(call DENSITY_MEASURE,$<,$*,$@.tmp) > $(@D)/$*.log 2>&1 || { cat $(@D)/$*.log; exit 1; }
	mv $@.tmp $@

$(ECO3_CHECKS)/density_check.txt: $(foreach layer,$(DENSITY_LAYERS),$(ECO3_CHECKS)/density/$(layer).csv)
	$(KLAYOUT_PYTHON) flow/filled/density_map.py check --tiles $(ECO3_CHECKS)/density --die $(FILLED_DIE) \
	  > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

eco3-fill-checks: $(ECO3_CHECKS)/fill_check.txt $(ECO3_CHECKS)/density_check.txt

# Hand-off set: ECO 2's chains, the XOR against release 1.5 in the manifest, ECO 2's DEF as the
# grid's frozen start
HANDOFF_UNCHAINED_eco3 = $(ECO2_UNCHAINED)
MANIFEST_OPTIONS_eco3 = --xor "release 1.5=$(ECO3_CHECKS)/xor.txt"
EM_FROZEN_START_eco3 := $(ECO2_FINAL)/$(TOP).def

# The checks read ECO 3's DEF and chain file as they stand, as for ECO 2
ECO3_CHECK_DEF := $(ECO3_FINAL)/$(TOP).def
ECO3_CHECK_ARGS = CHECK_BUILD=$(ECO3_CHECKS) CHECK_DEF=$(ECO3_CHECK_DEF) CHECK_CHAIN_FILE=$(ECO3_CHAIN_FILE) \
  CHECK_RTL_FILES="$(ECO3_RTL_FILES)" CHECK_REVISION=3 CHECK_SCAN_ARGS="$(ECO2_UNCHAINED)"

eco3-floorplan:
	mkdir -p $(ECO3_CHECKS)
	$(FLOW_PYTHON) flow/check_floorplan.py $(CHECK_FLOORPLAN_ARGS) $(ECO2_UNCHAINED) $(ECO3_CHECK_DEF) \
	  > $(ECO3_CHECKS)/floorplan_check.log 2>&1 || { cat $(ECO3_CHECKS)/floorplan_check.log; exit 1; }
	grep -E '^PASS (utilization|scan chains)|^check_floorplan' $(ECO3_CHECKS)/floorplan_check.log

# Without a spare pattern the check must fail on the 46 spare flops outside the chains
eco3-floorplan-selftest:
	mkdir -p $(ECO3_CHECKS)/floorplan_selftest
	! $(FLOW_PYTHON) flow/check_floorplan.py $(CHECK_FLOORPLAN_ARGS) $(ECO3_CHECK_DEF) \
	  > $(ECO3_CHECKS)/floorplan_selftest/no_pattern.log 2>&1
	grep -qE '46 flops are in no chain, such as spare_' $(ECO3_CHECKS)/floorplan_selftest/no_pattern.log
	@echo "ok   floorplan check fails on the 46 spare flops without a pattern"

eco3-checks:
	$(MAKE) --no-print-directory checks $(ECO3_CHECK_ARGS)

eco3-checks-selftest:
	$(MAKE) --no-print-directory checks-selftest $(ECO3_CHECK_ARGS)
