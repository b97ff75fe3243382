# ECO 3: the register bridge repair, metal-only, on the layout of ECO 2. It runs ECO 2's scripts
# (scratch route with every wire fixed, splice, refill, the flow's final stage on a variant of its
# own) with its own edits and settings.

ECO3_LAYOUT := $(abspath $(ECO3_BUILD)/layout)
ECO3_MIRROR := $(abspath $(ECO3_BUILD)/mirror)
ECO3_WORK := $(abspath $(ECO3_BUILD)/orfs)
ECO3_RESULTS := $(ECO3_WORK)/results/ihp-sg13g2/$(TOP)/$(ECO3_NAME)
ECO3_FINAL := $(ECO3_BUILD)/final
ECO3_THREADS := 4

# The edits (flow/eco3/netlist.tcl): one new net, the nor3's output taken off and routed again to
# the and2, the tie net of spare cluster 5 that loses the and2's inputs, and the reset net that
# gains the and2's second input
ECO3_NEW_NETS := eco3_start_allowed
ECO3_STRIPPED_NETS := _02420_ spare_5_low_0
ECO3_BRANCHES := net9898=spare_5_sg13g2_and2_1/B
ECO3_TAPPED_NETS := $(foreach branch,$(ECO3_BRANCHES),$(firstword $(subst =, ,$(branch))))
ECO3_SPARES := spare_5_sg13g2_and2_1

# Layers and fill (um): new and stripped nets on Metal2 and Metal3, the branch up to Metal4 where
# the reset net's wiring lies, and the fill of Metal2 and Metal3 taken out over the bridge's start
# logic, the reset buffer and spare cluster 5, then put back by the release's rules
ECO3_ROUTE_LAYERS := Metal2-Metal3
ECO3_TAP_LAYERS := Metal2-Metal4
ECO3_FILL_WINDOW := 1320 40 1450 200
ECO3_FILL_LAYERS := Metal2 Metal3
ECO3_RELEASE_MARKERS := 12

ECO3_SCRIPTS := prepare_def.py splice_def.py route.tcl refill.tcl
$(addprefix $(ECO3_MIRROR)/,$(ECO3_SCRIPTS)): $(ECO3_MIRROR)/%: flow/eco2/% FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

$(ECO3_MIRROR)/netlist.tcl: flow/eco3/netlist.tcl FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# ECO 2's layout is read as it stands and never rebuilt from here.
$(ECO3_MIRROR)/start.def: FORCE
	@mkdir -p $(@D)
	@cmp -s $(ECO2_FINAL)/$(TOP).def $@ || cp $(ECO2_FINAL)/$(TOP).def $@

$(ECO3_MIRROR)/6_1_fill.sdc: FORCE
	@mkdir -p $(@D)
	@cmp -s $(ECO2_RESULTS)/6_1_fill.sdc $@ || cp $(ECO2_RESULTS)/6_1_fill.sdc $@

$(ECO3_MIRROR)/fill_rules.json: flow/filled/fill_rules.json flow/eco3_layout.mk
	@mkdir -p $(@D)
	$(FLOW_PYTHON) -c 'import json, sys; rules = json.load(open(sys.argv[1])); \
	  rules["layers"] = {name: rule for name, rule in rules["layers"].items() if name in sys.argv[3:]}; \
	  json.dump(rules, open(sys.argv[2], "w"), indent=1)' $< $@ $(ECO3_FILL_LAYERS)

$(ECO3_LAYOUT)/1_prepared.def: $(ECO3_MIRROR)/start.def $(ECO3_MIRROR)/prepare_def.py flow/eco3_layout.mk
	mkdir -p $(@D)
	$(FLOW_PYTHON) $(ECO3_MIRROR)/prepare_def.py --def $< --out $@.tmp $(ECO2_LEF_ARGS) \
	  --strip $(ECO3_STRIPPED_NETS) --fill-window $(ECO3_FILL_WINDOW) \
	  --fill-layers $(ECO3_FILL_LAYERS) --log $(ECO3_LAYOUT)/prepare.log
	mv $@.tmp $@
	grep -v '^  ' $(ECO3_LAYOUT)/prepare.log

$(ECO3_LAYOUT)/2_routed.def: $(ECO3_LAYOUT)/1_prepared.def $(ECO3_MIRROR)/netlist.tcl $(ECO3_MIRROR)/route.tcl
	LAYOUT_LEFS="$(LAYOUT_LEFS)" ECO2_PREPARED_DEF=$< ECO2_THREADS=$(ECO3_THREADS) \
	  ECO2_NETLIST=$(ECO3_MIRROR)/netlist.tcl ECO2_ROUTE_LAYERS=$(ECO3_ROUTE_LAYERS) \
	  ECO2_ROUTED_NETS="$(ECO3_NEW_NETS) $(ECO3_STRIPPED_NETS)" ECO2_TAP_LAYERS=$(ECO3_TAP_LAYERS) \
	  ECO2_TAPPED_NETS='$(ECO3_TAPPED_NETS)' ECO2_OUT_DIR=$(ECO3_LAYOUT) \
	  timeout 1800 $(OPENROAD_EXE) -exit $(ECO3_MIRROR)/route.tcl > $(ECO3_LAYOUT)/route.log 2>&1 \
	  || { tail -n 30 $(ECO3_LAYOUT)/route.log; exit 1; }
	grep -E '^(ECO 3 edits|Wiring faults)' $(ECO3_LAYOUT)/route.log

$(ECO3_LAYOUT)/3_spliced.def: $(ECO3_LAYOUT)/2_routed.def $(ECO3_MIRROR)/splice_def.py
	cd $(ECO3_MIRROR) && $(FLOW_PYTHON) splice_def.py --start start.def --prepared $(ECO3_LAYOUT)/1_prepared.def \
	  --routed $< $(ECO2_LEF_ARGS) --routed-nets $(ECO3_NEW_NETS) $(ECO3_STRIPPED_NETS) \
	  --branch-nets $(ECO3_BRANCHES) --out $@.tmp --log $(ECO3_LAYOUT)/splice.log
	mv $@.tmp $@
	grep -v '^  ' $(ECO3_LAYOUT)/splice.log

ECO3_FILL_NET_DEF := $(ECO3_LAYOUT)/$(TOP)_fill_net.def
$(ECO3_LAYOUT)/4_refilled.odb $(ECO3_FILL_NET_DEF) &: $(ECO3_LAYOUT)/3_spliced.def $(ECO3_MIRROR)/refill.tcl \
    $(ECO3_MIRROR)/fill_rules.json
	LAYOUT_LEFS="$(LAYOUT_LEFS)" ECO2_SPLICED_DEF=$< ECO2_THREADS=$(ECO3_THREADS) \
	  ECO2_FILL_RULES=$(ECO3_MIRROR)/fill_rules.json ECO2_FILL_WINDOW="$(ECO3_FILL_WINDOW)" \
	  FILL_QUIET_NETS="$(FILLED_QUIET_NETS)" FILL_QUIET_SPACE=$(FILLED_QUIET_SPACE) \
	  ECO2_RELEASE_MARKERS=$(ECO3_RELEASE_MARKERS) ECO2_OUT_DIR=$(ECO3_LAYOUT) ECO2_FILL_NET_DEF=$(ECO3_FILL_NET_DEF) \
	  timeout 1800 $(OPENROAD_EXE) -exit $(ECO3_MIRROR)/refill.tcl > $(ECO3_LAYOUT)/refill.log 2>&1 \
	  || { tail -n 30 $(ECO3_LAYOUT)/refill.log; exit 1; }
	grep -E '^(Refill|Fill shapes|Route check)' $(ECO3_LAYOUT)/refill.log

# The flow's final stage on the variant: report, DEF, netlist, parasitics and merged GDS
ECO3_ORFS_MAKE = $(ORFS_MAKE) WORK_HOME=$(ECO3_WORK) FLOW_VARIANT=$(ECO3_NAME)
ECO3_CHAIN_FILE := $(ECO3_LAYOUT)/scan_chains.txt

$(ECO3_RESULTS)/6_final.def: $(ECO3_LAYOUT)/4_refilled.odb $(ECO3_MIRROR)/6_1_fill.sdc $(ECO3_CHAIN_FILE)
	mkdir -p $(ECO3_RESULTS)
	cp $(ECO3_LAYOUT)/4_refilled.odb $(ECO3_RESULTS)/6_1_fill.odb
	cp $(ECO3_MIRROR)/6_1_fill.sdc $(ECO3_RESULTS)/6_1_fill.sdc
	cp $(ECO3_CHAIN_FILE) $(ECO3_RESULTS)/scan_chains.txt
	$(ECO3_ORFS_MAKE) do-6_report
	$(ECO3_ORFS_MAKE) do-gds

$(ECO3_FINAL)/$(TOP).gds: $(ECO3_RESULTS)/6_final.def $(FILLED_MIRROR)/top_fill.py
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) $(FILLED_MIRROR)/top_fill.py --gds $(ECO3_RESULTS)/6_final.gds --top $(TOP) \
	  --fill-shapes $$(sed -n 's/^Fill shapes: //p' $(ECO3_LAYOUT)/refill.log) --die $(FILLED_DIE) \
	  --out $@.tmp.gds > $(ECO3_LAYOUT)/top_fill.log 2>&1 || { cat $(ECO3_LAYOUT)/top_fill.log; exit 1; }
	cat $(ECO3_LAYOUT)/top_fill.log
	mv $@.tmp.gds $@

ECO3_FINAL_FILES := $(addprefix $(ECO3_FINAL)/$(TOP).,def v spef)
$(ECO3_FINAL_FILES): $(ECO3_FINAL)/$(TOP).%: $(ECO3_RESULTS)/6_final.def
	@mkdir -p $(@D)
	@cmp -s $(ECO3_RESULTS)/6_final.$* $@ || cp $(ECO3_RESULTS)/6_final.$* $@

# The scan chains stay as in ECO 2, and the and2 leaves the spare list.
$(ECO3_CHAIN_FILE): $(ECO2_CHAIN_FILE)
	mkdir -p $(@D)
	cp $< $@

$(ECO3_LAYOUT)/spares.txt: $(ECO2_LAYOUT)/spares.txt flow/eco3_layout.mk
	mkdir -p $(@D)
	grep -v -E '^($(subst $(space),|,$(ECO3_SPARES))) ' $< > $@

.PHONY: eco3-layout
eco3-layout: eco2-layout
	$(MAKE) --no-print-directory -o $(ECO2_CHAIN_FILE) $(ECO3_FINAL_FILES) $(ECO3_FINAL)/$(TOP).gds $(ECO3_LAYOUT)/spares.txt
	$(MAKE) --no-print-directory eco3-source
	@ls -l $(ECO3_FINAL_FILES) $(ECO3_FINAL)/$(TOP).gds
