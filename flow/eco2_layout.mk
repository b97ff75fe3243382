# Release 1.4: metal-only ECO 2 on the filled layout of release 1.3. The route runs on a scratch
# copy whose wires are all fixed, its new wiring is spliced into the start's DEF, the fill is put
# back where the route took it out, and the flow's final report and GDS merge run on a variant of
# their own.

ECO2_LAYOUT := $(abspath $(ECO2_BUILD)/layout)
ECO2_MIRROR := $(abspath $(ECO2_BUILD)/mirror)
ECO2_WORK := $(abspath $(ECO2_BUILD)/orfs)
ECO2_RESULTS := $(ECO2_WORK)/results/ihp-sg13g2/$(TOP)/$(ECO2_NAME)
ECO2_FINAL := $(ECO2_BUILD)/final
ECO2_THREADS := 4

# The edits (flow/eco2/netlist.tcl) and the nets that they change: new nets, nets whose old
# wiring is taken off and routed again (two-pin nets whose sink moved, and the spare tie nets),
# the chain net trimmed back from the sink that moved to the new flop, and the tapped nets with
# the pin that each gains
ECO2_NEW_NETS := eco2_clear_n eco2_id_bit0 eco2_id_term_n eco2_noseg eco2_noseg_held eco2_noseg_next \
  eco2_noseg_read eco2_read_data4
ECO2_STRIPPED_NETS := eco1_01138 eco1_01048 spare_5_low_0 spare_5_low_1 spare_6_low_0 spare_6_low_1 spare_6_low_2
ECO2_TRIM := u_regs.point_count[11]=u_regs.point_count\[10\]$$_DFFE_PP0P_/SCD
ECO2_BRANCHES := _01587_=spare_5_sg13g2_nand2_1/A clknet_leaf_54_clk=spare_6_sg13g2_sdfrbpq_1/CLK \
  eco1_01032=spare_5_sg13g2_mux2_1/S eco1_01080=spare_5_sg13g2_nor2_1/B \
  eco1_scan_en_tree_0_3=spare_6_sg13g2_sdfrbpq_1/SCE net10130=spare_6_sg13g2_sdfrbpq_1/RESET_B \
  u_bridge.hold_wdata[4]=spare_5_sg13g2_nand2_1/B u_regs.event_seen[4]=spare_6_sg13g2_or2_1/B \
  u_regs.point_count[11]=spare_6_sg13g2_sdfrbpq_1/SCD
ECO2_TAPPED_NETS := $(foreach branch,$(ECO2_BRANCHES),$(firstword $(subst =, ,$(branch))))
ECO2_FLOP := spare_6_sg13g2_sdfrbpq_1

# Layers and fill (um): new and stripped nets on Metal2 and Metal3, branches up to Metal4 where
# their nets' wiring lies, and the fill of Metal2 and Metal3 taken out over both spare clusters
# and the tap points, then put back by the release's rules
ECO2_ROUTE_LAYERS := Metal2-Metal3
ECO2_TAP_LAYERS := Metal2-Metal4
ECO2_FILL_WINDOW := 1380 100 1560 230
ECO2_FILL_LAYERS := Metal2 Metal3
ECO2_RELEASE_MARKERS := 12

ECO2_SCRIPTS := prepare_def.py splice_def.py netlist.tcl route.tcl refill.tcl
$(ECO2_MIRROR)/%: flow/eco2/% FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# Release 1.3's filled layout is read as it stands and never rebuilt from here.
$(ECO2_MIRROR)/start.def: FORCE
	@mkdir -p $(@D)
	@cmp -s $(FILLED_FINAL)/$(TOP).def $@ || cp $(FILLED_FINAL)/$(TOP).def $@

$(ECO2_MIRROR)/6_1_fill.sdc: FORCE
	@mkdir -p $(@D)
	@cmp -s $(FILLED_RESULTS)/6_1_fill.sdc $@ || cp $(FILLED_RESULTS)/6_1_fill.sdc $@

$(ECO2_MIRROR)/fill_rules.json: flow/filled/fill_rules.json flow/eco2_layout.mk
	@mkdir -p $(@D)
	$(FLOW_PYTHON) -c 'import json, sys; rules = json.load(open(sys.argv[1])); \
	  rules["layers"] = {name: rule for name, rule in rules["layers"].items() if name in sys.argv[3:]}; \
	  json.dump(rules, open(sys.argv[2], "w"), indent=1)' $< $@ $(ECO2_FILL_LAYERS)

ECO2_LEF_ARGS = $(addprefix --lef ,$(LAYOUT_LEFS))

# Scratch copy: every wire fixed, stripped nets bare, the chain net trimmed, fill out of the way
$(ECO2_LAYOUT)/1_prepared.def: $(ECO2_MIRROR)/start.def $(ECO2_MIRROR)/prepare_def.py flow/eco2_layout.mk
	mkdir -p $(@D)
	$(FLOW_PYTHON) $(ECO2_MIRROR)/prepare_def.py --def $< --out $@.tmp $(ECO2_LEF_ARGS) \
	  --strip $(ECO2_STRIPPED_NETS) --trim '$(ECO2_TRIM)' --fill-window $(ECO2_FILL_WINDOW) \
	  --fill-layers $(ECO2_FILL_LAYERS) --log $(ECO2_LAYOUT)/prepare.log
	mv $@.tmp $@
	grep -v '^  ' $(ECO2_LAYOUT)/prepare.log

$(ECO2_LAYOUT)/2_routed.def: $(ECO2_LAYOUT)/1_prepared.def $(ECO2_MIRROR)/netlist.tcl $(ECO2_MIRROR)/route.tcl
	LAYOUT_LEFS="$(LAYOUT_LEFS)" ECO2_PREPARED_DEF=$< ECO2_THREADS=$(ECO2_THREADS) \
	  ECO2_NETLIST=$(ECO2_MIRROR)/netlist.tcl ECO2_ROUTE_LAYERS=$(ECO2_ROUTE_LAYERS) \
	  ECO2_ROUTED_NETS="$(ECO2_NEW_NETS) $(ECO2_STRIPPED_NETS)" ECO2_TAP_LAYERS=$(ECO2_TAP_LAYERS) \
	  ECO2_TAPPED_NETS='$(subst [,\[,$(subst ],\],$(ECO2_TAPPED_NETS)))' ECO2_OUT_DIR=$(ECO2_LAYOUT) \
	  timeout 1800 $(OPENROAD_EXE) -exit $(ECO2_MIRROR)/route.tcl > $(ECO2_LAYOUT)/route.log 2>&1 \
	  || { tail -n 30 $(ECO2_LAYOUT)/route.log; exit 1; }
	grep -E '^(ECO 2 edits|Wiring faults)' $(ECO2_LAYOUT)/route.log

$(ECO2_LAYOUT)/3_spliced.def: $(ECO2_LAYOUT)/2_routed.def $(ECO2_MIRROR)/splice_def.py
	cd $(ECO2_MIRROR) && $(FLOW_PYTHON) splice_def.py --start start.def --prepared $(ECO2_LAYOUT)/1_prepared.def \
	  --routed $< $(ECO2_LEF_ARGS) --routed-nets $(ECO2_NEW_NETS) $(ECO2_STRIPPED_NETS) \
	  --branch-nets $(ECO2_BRANCHES) --out $@.tmp --log $(ECO2_LAYOUT)/splice.log
	mv $@.tmp $@
	grep -v '^  ' $(ECO2_LAYOUT)/splice.log

ECO2_FILL_NET_DEF := $(ECO2_LAYOUT)/$(TOP)_fill_net.def
$(ECO2_LAYOUT)/4_refilled.odb $(ECO2_FILL_NET_DEF) &: $(ECO2_LAYOUT)/3_spliced.def $(ECO2_MIRROR)/refill.tcl \
    $(ECO2_MIRROR)/fill_rules.json
	LAYOUT_LEFS="$(LAYOUT_LEFS)" ECO2_SPLICED_DEF=$< ECO2_THREADS=$(ECO2_THREADS) \
	  ECO2_FILL_RULES=$(ECO2_MIRROR)/fill_rules.json ECO2_FILL_WINDOW="$(ECO2_FILL_WINDOW)" \
	  FILL_QUIET_NETS="$(FILLED_QUIET_NETS)" FILL_QUIET_SPACE=$(FILLED_QUIET_SPACE) \
	  ECO2_RELEASE_MARKERS=$(ECO2_RELEASE_MARKERS) ECO2_OUT_DIR=$(ECO2_LAYOUT) ECO2_FILL_NET_DEF=$(ECO2_FILL_NET_DEF) \
	  timeout 1800 $(OPENROAD_EXE) -exit $(ECO2_MIRROR)/refill.tcl > $(ECO2_LAYOUT)/refill.log 2>&1 \
	  || { tail -n 30 $(ECO2_LAYOUT)/refill.log; exit 1; }
	grep -E '^(Refill|Fill shapes|Route check)' $(ECO2_LAYOUT)/refill.log

# The flow's final stage on the variant: report, DEF, netlist, parasitics and merged GDS
ECO2_ORFS_MAKE = $(ORFS_MAKE) WORK_HOME=$(ECO2_WORK) FLOW_VARIANT=$(ECO2_NAME)
ECO2_CHAIN_FILE := $(ECO2_LAYOUT)/scan_chains.txt

$(ECO2_RESULTS)/6_final.def: $(ECO2_LAYOUT)/4_refilled.odb $(ECO2_MIRROR)/6_1_fill.sdc $(ECO2_CHAIN_FILE)
	mkdir -p $(ECO2_RESULTS)
	cp $(ECO2_LAYOUT)/4_refilled.odb $(ECO2_RESULTS)/6_1_fill.odb
	cp $(ECO2_MIRROR)/6_1_fill.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	cp $(ECO2_CHAIN_FILE) $(ECO2_RESULTS)/scan_chains.txt
	$(ECO2_ORFS_MAKE) do-6_report
	$(ECO2_ORFS_MAKE) do-gds

$(ECO2_FINAL)/$(TOP).gds: $(ECO2_RESULTS)/6_final.def $(FILLED_MIRROR)/top_fill.py
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) $(FILLED_MIRROR)/top_fill.py --gds $(ECO2_RESULTS)/6_final.gds --top $(TOP) \
	  --fill-shapes $$(sed -n 's/^Fill shapes: //p' $(ECO2_LAYOUT)/refill.log) --die $(FILLED_DIE) \
	  --out $@.tmp.gds > $(ECO2_LAYOUT)/top_fill.log 2>&1 || { cat $(ECO2_LAYOUT)/top_fill.log; exit 1; }
	cat $(ECO2_LAYOUT)/top_fill.log
	mv $@.tmp.gds $@

ECO2_FINAL_FILES := $(addprefix $(ECO2_FINAL)/$(TOP).,def v spef)
$(ECO2_FINAL_FILES): $(ECO2_FINAL)/$(TOP).%: $(ECO2_RESULTS)/6_final.def
	@mkdir -p $(@D)
	@cmp -s $(ECO2_RESULTS)/6_final.$* $@ || cp $(ECO2_RESULTS)/6_final.$* $@

# Chain 0 takes the NOSEG flop between point_count[11] and point_count[10]; the flop leaves the
# spare list.
$(ECO2_CHAIN_FILE): $(FILLED_LAYOUT)/scan_chains.txt flow/eco2_layout.mk
	mkdir -p $(@D)
	perl -pe 's/^chain 0 clk 853 /chain 0 clk 854 /; s/(\{u_regs\.point_count\\\[11\\\]\$$_DFFE_PP0P_\}) /$$1 {$(ECO2_FLOP)} /' \
	  $< > $@.tmp
	grep -qF '{u_regs.point_count\[11\]$$_DFFE_PP0P_} {$(ECO2_FLOP)} {u_regs.point_count\[10\]$$_DFFE_PP0P_}' $@.tmp
	grep -q '^chain 0 clk 854 ' $@.tmp
	mv $@.tmp $@

$(ECO2_LAYOUT)/spares.txt: $(FILLED_LAYOUT)/spares.txt flow/eco2/netlist.tcl
	mkdir -p $(@D)
	sed -n 's/^  \(spare_[0-9]*_sg13g2_[a-z0-9]*_[0-9]\) .*/\1 /p' flow/eco2/netlist.tcl | sort -u > $@.used
	grep -v -F -f $@.used $< > $@
	rm $@.used

.PHONY: eco2-layout
eco2-layout: fill-layout
	$(MAKE) --no-print-directory $(ECO2_FINAL_FILES) $(ECO2_FINAL)/$(TOP).gds $(ECO2_LAYOUT)/spares.txt
	mkdir -p $(ECO2_BUILD)/src
	$(MAKE) --no-print-directory eco2-source
	@ls -l $(ECO2_FINAL_FILES) $(ECO2_FINAL)/$(TOP).gds

# Fill and density checks of release 1.3 on the ECO 2 GDS: one prBoundary, all fill in the top
# cell, the keep-outs, and every density rule over each window's part in the L
ECO2_FILL_CHECKS := $(ECO2_BUILD)/checks

$(ECO2_FILL_CHECKS)/fill_check.txt: $(ECO2_FINAL)/$(TOP).gds flow/filled/fill_check.py
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) flow/filled/fill_check.py --gds $< $(FILL_CHECK_ARGS) > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

$(ECO2_FILL_CHECKS)/density/%.csv: $(ECO2_FINAL)/$(TOP).gds flow/filled/density_map.py
	mkdir -p $(@D)
	$(call DENSITY_MEASURE,$<,$*,$@.tmp) > $(@D)/$*.log 2>&1 || { cat $(@D)/$*.log; exit 1; }
	mv $@.tmp $@

$(ECO2_FILL_CHECKS)/density_check.txt: $(foreach layer,$(DENSITY_LAYERS),$(ECO2_FILL_CHECKS)/density/$(layer).csv)
	$(KLAYOUT_PYTHON) flow/filled/density_map.py check --tiles $(ECO2_FILL_CHECKS)/density --die $(FILLED_DIE) \
	  > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

.PHONY: eco2-fill-checks
eco2-fill-checks: $(ECO2_FILL_CHECKS)/fill_check.txt $(ECO2_FILL_CHECKS)/density_check.txt
