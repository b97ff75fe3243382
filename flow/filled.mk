# Release 1.3: ECO 1's routed layout filled. Wider filler cells and metal fill by the router
# on a copy of its database, the flow's final report and GDS merge on a variant of its own,
# then the metal fill moved into the GDS's top cell beside the Activ fill and the L boundary.

FILLED_NAME := filled
FILLED_BUILD := build/$(FILLED_NAME)
FILLED_LAYOUT := $(abspath $(FILLED_BUILD)/layout)
FILLED_MIRROR := $(abspath $(FILLED_BUILD)/mirror)
FILLED_WORK := $(abspath $(FILLED_BUILD)/orfs)
FILLED_RESULTS := $(FILLED_WORK)/results/ihp-sg13g2/$(TOP)/$(FILLED_NAME)
FILLED_FINAL := $(FILLED_BUILD)/final
FILLED_THREADS := 4

# Fill areas (um): the L 0.64 um inside the outline, as the south half up to the east rows'
# top, the northwest quarter, and the strip along the notch face east of it. Seams of 0.42 um
# keep the areas' fill apart.
FILLED_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
FILLED_AREAS := {0.64 0.64 3151.36 775.4} {0.64 775.82 1575.36 1575.36}
FILLED_STRIP_AREAS := {1576.42 775.82 3151.36 787.36}
FILLED_DIE := 3152 1576 1576 788

# Nets that fill keeps away from (um, on their own layer and the layers above and below): the
# ECO's path from u_frontend.win_valid to u_bridge.read_data[6], whose single-strength gates
# drive long wires (eco1_01180 holds 84 fF on a NOR4), lost 0.56 ns and broke the slew limit
# with the fill grounded (run D3)
FILLED_QUIET_NETS := eco1_01180 eco1_01190 eco1_01192 eco1_01193 eco1_01194 eco1_01203 eco1_01204
FILLED_QUIET_SPACE := 2.0

# The filled configuration's frozen check starts from ECO 1's DEF, which the current density
# report leaves aside
EM_FROZEN_START_filled := build/eco1/final/$(TOP).def

FILLED_SCRIPTS := fill.tcl fill_rules.json fill_strip_rules.json top_fill.py
$(FILLED_MIRROR)/%: flow/filled/% FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# ECO 1's final database is read as it stands and never rebuilt from here.
$(FILLED_MIRROR)/start.odb: FORCE
	@mkdir -p $(@D)
	@cmp -s $(ECO_RESULTS)/6_final.odb $@ || cp $(ECO_RESULTS)/6_final.odb $@

$(FILLED_MIRROR)/6_1_fill.sdc: FORCE
	@mkdir -p $(@D)
	@cmp -s $(ECO_RESULTS)/6_1_fill.sdc $@ || cp $(ECO_RESULTS)/6_1_fill.sdc $@

# Fillers and metal fill, a database after each step, and the copy with the fill as a net
$(FILLED_LAYOUT)/2_metal.odb $(FILLED_LAYOUT)/$(TOP)_fill_net.def &: $(FILLED_MIRROR)/start.odb \
    $(addprefix $(FILLED_MIRROR)/,fill.tcl fill_rules.json fill_strip_rules.json) flow/filled.mk
	mkdir -p $(FILLED_LAYOUT)
	FILL_LAYOUT_DIR=$(FILLED_LAYOUT) FILL_THREADS=$(FILLED_THREADS) FILL_START_DB=$(FILLED_MIRROR)/start.odb \
	  FILL_CELLS="$(FILLED_CELLS)" FILL_AREAS="$(FILLED_AREAS)" FILL_STRIP_AREAS="$(FILLED_STRIP_AREAS)" \
	  FILL_RULES=$(FILLED_MIRROR)/fill_rules.json FILL_STRIP_RULES=$(FILLED_MIRROR)/fill_strip_rules.json \
	  FILL_QUIET_NETS="$(FILLED_QUIET_NETS)" FILL_QUIET_SPACE=$(FILLED_QUIET_SPACE) \
	  FILL_NET_DEF=$(FILLED_LAYOUT)/$(TOP)_fill_net.def \
	  timeout 1200 $(OPENROAD_EXE) -exit -no_init -threads $(FILLED_THREADS) $(FILLED_MIRROR)/fill.tcl \
	  > $(FILLED_LAYOUT)/fill.log 2>&1 || { tail -n 30 $(FILLED_LAYOUT)/fill.log; exit 1; }
	grep -E '^(Fillers|Fill|Quiet)' $(FILLED_LAYOUT)/fill.log

# The flow's final stage on the variant: report, DEF, netlist, parasitics and merged GDS
FILLED_ORFS_MAKE = $(ORFS_MAKE) WORK_HOME=$(FILLED_WORK) FLOW_VARIANT=$(FILLED_NAME)

$(FILLED_RESULTS)/6_final.def: $(FILLED_LAYOUT)/2_metal.odb $(FILLED_MIRROR)/6_1_fill.sdc
	mkdir -p $(FILLED_RESULTS)
	cp $(FILLED_LAYOUT)/2_metal.odb $(FILLED_RESULTS)/6_1_fill.odb
	cp $(FILLED_MIRROR)/6_1_fill.sdc $(FILLED_RESULTS)/6_1_fill.sdc
	cp $(ECO_CHAIN_FILE) $(FILLED_RESULTS)/scan_chains.txt
	$(FILLED_ORFS_MAKE) do-6_report
	$(FILLED_ORFS_MAKE) do-gds

# The GDS's top cell takes the metal fill, the Activ fill and the L as its prBoundary
$(FILLED_FINAL)/$(TOP).gds: $(FILLED_RESULTS)/6_final.def $(FILLED_MIRROR)/top_fill.py
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) $(FILLED_MIRROR)/top_fill.py --gds $(FILLED_RESULTS)/6_final.gds --top $(TOP) \
	  --fill-shapes $$(sed -n 's/^Fill shapes: //p' $(FILLED_LAYOUT)/fill.log) --die $(FILLED_DIE) \
	  --out $@.tmp.gds > $(FILLED_LAYOUT)/top_fill.log 2>&1 || { cat $(FILLED_LAYOUT)/top_fill.log; exit 1; }
	cat $(FILLED_LAYOUT)/top_fill.log
	mv $@.tmp.gds $@

FILLED_FINAL_FILES := $(addprefix $(FILLED_FINAL)/$(TOP).,def v spef)
$(FILLED_FINAL_FILES): $(FILLED_FINAL)/$(TOP).%: $(FILLED_RESULTS)/6_final.def
	@mkdir -p $(@D)
	@cmp -s $(FILLED_RESULTS)/6_final.$* $@ || cp $(FILLED_RESULTS)/6_final.$* $@

# The ECO's chains, spare list and patched sources serve the filled layout unchanged
$(FILLED_LAYOUT)/scan_chains.txt: $(ECO_CHAIN_FILE)
$(FILLED_LAYOUT)/spares.txt: $(ECO_SPARE_LIST)
$(FILLED_LAYOUT)/scan_chains.txt $(FILLED_LAYOUT)/spares.txt:
	@mkdir -p $(@D)
	cp $< $@

.PHONY: fill-layout
fill-layout: eco-layout
	$(MAKE) --no-print-directory $(FILLED_FINAL_FILES) $(FILLED_FINAL)/$(TOP).gds \
	  $(FILLED_LAYOUT)/scan_chains.txt $(FILLED_LAYOUT)/spares.txt
	mkdir -p $(FILLED_BUILD)/src
	rsync -rc --delete $(ECO_SRC)/ $(FILLED_BUILD)/src/
	@ls -l $(FILLED_FINAL_FILES) $(FILLED_FINAL)/$(TOP).gds

# Fill check on the GDS: the one prBoundary and all fill in the top cell, the keep-outs from
# the outline and the macros as measured, and the fill rules that the kit's deck leaves out
FILLED_CHECKS := $(FILLED_BUILD)/checks
FILL_CHECK_ARGS = --top $(TOP) --die $(FILLED_DIE)

$(FILLED_CHECKS)/fill_check.txt: $(FILLED_FINAL)/$(TOP).gds flow/filled/fill_check.py
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) flow/filled/fill_check.py --gds $< $(FILL_CHECK_ARGS) > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# Density of every layer over the L, per window of the kit's grid. The kit's deck, as sign-off
# runs it, counts the notch as empty in every window that overlaps it, so this check stands
# in for those windows.
DENSITY_LAYERS := Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
DENSITY_TILE := 8
DENSITY_MEASURE = $(KLAYOUT_PYTHON) flow/filled/density_map.py measure --gds $(1) --top $(TOP) --layer $(2) \
  --die $(FILLED_DIE) --tile $(DENSITY_TILE) --threads 1 --out $(3)

$(FILLED_CHECKS)/density/%.csv: $(FILLED_FINAL)/$(TOP).gds flow/filled/density_map.py
	mkdir -p $(@D)
	$(call DENSITY_MEASURE,$<,$*,$@.tmp) > $(@D)/$*.log 2>&1 || { cat $(@D)/$*.log; exit 1; }
	mv $@.tmp $@

$(FILLED_CHECKS)/density_check.txt: $(foreach layer,$(DENSITY_LAYERS),$(FILLED_CHECKS)/density/$(layer).csv)
	$(KLAYOUT_PYTHON) flow/filled/density_map.py check --tiles $(FILLED_CHECKS)/density --die $(FILLED_DIE) \
	  > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

.PHONY: fill-checks fill-checks-selftest density-map
fill-checks: $(FILLED_CHECKS)/fill_check.txt $(FILLED_CHECKS)/density_check.txt

# The fill check must fail on four damaged copies, and the density check on the ECO's unfilled
# Metal2 (with the L boundary) among the filled layers
FILLED_DAMAGED := $(FILLED_CHECKS)/damaged
fill-checks-selftest: $(FILLED_CHECKS)/density_check.txt $(ECO_FINAL)/$(TOP).gds
	rm -rf $(FILLED_DAMAGED)
	$(KLAYOUT_PYTHON) flow/filled/fill_check.py --gds $(FILLED_FINAL)/$(TOP).gds $(FILL_CHECK_ARGS) \
	  --selftest $(FILLED_DAMAGED)/fill
	mkdir -p $(FILLED_DAMAGED)/density
	$(KLAYOUT_PYTHON) flow/filled/top_fill.py --gds $(ECO_FINAL)/$(TOP).gds --top $(TOP) --boundary-only \
	  --die $(FILLED_DIE) --out $(FILLED_DAMAGED)/unfilled.gds
	cp $(FILLED_CHECKS)/density/*.csv $(FILLED_DAMAGED)/density/
	$(call DENSITY_MEASURE,$(FILLED_DAMAGED)/unfilled.gds,Metal2,$(FILLED_DAMAGED)/density/Metal2.csv) > /dev/null
	! $(KLAYOUT_PYTHON) flow/filled/density_map.py check --tiles $(FILLED_DAMAGED)/density --die $(FILLED_DIE) \
	  > $(FILLED_DAMAGED)/density_check.txt 2>&1
	grep '^FAIL Metal2: global 15' $(FILLED_DAMAGED)/density_check.txt | cut -c1-120
	@echo "ok   density check fails on the unfilled Metal2"

# Density map of the layer with the least margin, beside the layout picture
DENSITY_MAP_LAYER := Activ
doc/density_activ.png: $(FILLED_CHECKS)/density/$(DENSITY_MAP_LAYER).csv flow/filled/density_map.py \
    $(IR_VENV)/requirements.txt
	$(IR_PYTHON) flow/filled/density_map.py draw --csv $< --layer $(DENSITY_MAP_LAYER) --die $(FILLED_DIE) \
	  --title "$(DENSITY_MAP_LAYER) over the filled layout, drawn by make $@ (flow/filled/density_map.py)" \
	  --out $(FILLED_CHECKS)/density_map.png
	$(FLOW_PYTHON) flow/png_note.py $(FILLED_CHECKS)/density_map.png $@ \
	  "Generated by make $@ from the filled GDS, measured and drawn by flow/filled/density_map.py"

# The kit's extra DRC rules on the filled GDS, in tiles as on the released layout (run D1). The
# deck runs in each tile's folder, so the tiles' folder is named by its full path.
FILLED_DRC_JOBS ?= 8
FILLED_DRC_COLUMNS ?= 4
FILLED_DRC_ROWS ?= 2
FILLED_DRC_TILES ?= $(abspath $(FILLED_BUILD))/drc_tiles
.PHONY: fill-drc-extra
fill-drc-extra: $(FILLED_FINAL)/$(TOP).gds
	rm -rf $(FILLED_DRC_TILES)
	$(KLAYOUT_PYTHON) flow/drc_tiles.py --gds $< --top $(TOP) --deck $(DRC_DECK) \
	  --columns $(FILLED_DRC_COLUMNS) --rows $(FILLED_DRC_ROWS) --border 20 --jobs $(FILLED_DRC_JOBS) \
	  --out $(FILLED_DRC_TILES) --log $(FILLED_DRC_TILES).log

# The picture of the filled layout, from its GDS, with the fill that the router's picture leaves out
ifneq ($(filter $(HANDOFF_SOURCE),filled eco2 eco3),)
doc/layout.png: $(HANDOFF_GDS) $(HANDOFF_DEF) flow/filled/picture.py
	mkdir -p $(HANDOFF_WORK)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) flow/filled/picture.py --gds $(HANDOFF_GDS) \
	  --def $(HANDOFF_DEF) --out $(HANDOFF_WORK)/layout.png
	$(FLOW_PYTHON) flow/png_note.py $(HANDOFF_WORK)/layout.png $@ \
	  "Generated by make doc/layout.png HANDOFF_SOURCE=$(HANDOFF_SOURCE) from its filled GDS, drawn by flow/filled/picture.py"
endif
