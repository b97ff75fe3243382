# Metal fill on a copy of the routed layout: the hand-off parasitics with fill, and the fill
# study of its timing and density

FILL_DIR := $(HANDOFF_OUT)/fill
FILL_RULES := $(PLATFORM_HOME)/fill.json
FILL_THREADS ?= 2
FILL_MODES := func shift
FILL_VARIANTS := unfilled filled

# The L as two rectangles (um): the south half and the northwest quarter
FILL_AREAS := {0 0 3152 788} {0 788 1576 1576}
NOTCH_BOX := 1576 788 3152 1576

# Layouts that hold their own fill. The fill stage of each writes the copy with that fill as a
# grounded net and counts the shapes in its log, so the router adds no second fill, and the study's
# checks of a router-filled copy against the release do not apply. The filled layout's timing is
# held at every corner to the database that its fill stage started from. ECO 2 was routed on the
# filled layout and has no database before its fill, so its tables set it beside release 1.3's
# filled layout by the same rule and hold no figure to be equal, and ECO 3's beside ECO 2's.
OWN_FILL_SOURCES := filled eco2 eco3
own_fill_log_filled := fill.log
own_fill_log_eco2 := refill.log
own_fill_reference_filled := eco1
own_fill_release_eco2 := filled
own_fill_release_name_eco2 := release 1.3
own_fill_log_eco3 := refill.log
own_fill_release_eco3 := eco2
own_fill_release_name_eco3 := release 1.5
ifneq ($(filter $(HANDOFF_SOURCE),$(OWN_FILL_SOURCES)),)
OWN_FILL := yes
OWN_FILL_REFERENCE := $(own_fill_reference_$(HANDOFF_SOURCE))
OWN_FILL_RELEASE := $(own_fill_release_$(HANDOFF_SOURCE))
OWN_FILL_RELEASE_NAME := $(own_fill_release_name_$(HANDOFF_SOURCE))
OWN_FILL_PREVIOUS := $(or $(OWN_FILL_REFERENCE),$(OWN_FILL_RELEASE))
FILL_NET_DEF := $(abspath build/$(HANDOFF_SOURCE)/layout/$(TOP)_fill_net.def)
FILL_LOG := $(abspath build/$(HANDOFF_SOURCE)/layout/$(own_fill_log_$(HANDOFF_SOURCE)))
FILL_CORNERS := $(LAYOUT_CORNERS)
MANIFEST_OPTIONS = --filled $(MANIFEST_OPTIONS_$(HANDOFF_SOURCE)) --previous-lef \
  "$(or $(OWN_FILL_RELEASE_NAME),$(OWN_FILL_PREVIOUS)) set=$(abspath build/$(OWN_FILL_PREVIOUS)/handoff)/$(TOP).lef"
else
OWN_FILL :=
FILLED_DEF := $(FILL_DIR)/$(TOP)_filled.def
FILL_NET_DEF := $(FILL_DIR)/$(TOP)_fill_net.def
FILLED_GDS := $(FILL_DIR)/$(TOP)_filled.gds
FILL_LOG := $(FILL_DIR)/fill.log
FILL_CORNERS := slow fast
endif

.PHONY: fill-study fill-timing fill-density fill-selftest fill-timing-tables

ifeq ($(OWN_FILL),)
fill-study: $(FILL_DIR)/fill_study.rst
	cat $<

# Fill by the router, written twice: with the shapes as DEF fill and as a grounded net
$(FILLED_DEF) $(FILL_NET_DEF) &: $(HANDOFF_DEF) $(FLOW_MIRROR)/fill_copy.tcl $(FILL_RULES)
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set"; exit 1; }
	mkdir -p $(FILL_DIR)
	LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(HANDOFF_DEF) FILL_RULES=$(FILL_RULES) FILL_AREAS="$(FILL_AREAS)" \
	  FILLED_DEF=$(FILLED_DEF) FILL_NET_DEF=$(FILL_NET_DEF) \
	  timeout 1200 $(OPENROAD_EXE) -exit -no_init -threads $(FILL_THREADS) flow/fill_copy.tcl \
	  > $(FILL_LOG) 2>&1 || { tail -n 20 $(FILL_LOG); exit 1; }
	grep -E '^fill ' $(FILL_LOG)
endif

# Timing with the project's own session per corner, on the routed DEF and on the copy
# whose fill the extractor sees: variant, corner, mode, DEF, then the extraction or
# parasitics settings. The filled parasitics are the hand-off's own.
fill_def_unfilled := $(HANDOFF_DEF)
fill_def_filled := $(FILL_NET_DEF)
fill_spef_unfilled = $(FILL_DIR)/unfilled/$(TOP)_$(1).spef
fill_spef_filled = $(HANDOFF)/$(TOP)_$(1)_filled.spef

FILL_TIMING = LAYOUT_LEFS="$(LAYOUT_LEFS)" CORNER_LIBS="$(call corner_libs,$(2))" LAYOUT_DEF=$(4) \
  CORNER=$(2) MODE=$(3) TIMING_REPORT=$(FILL_DIR)/$(1)/timing_$(3)_$(2).rpt $(5) \
  timeout 1800 openroad -exit -no_init -threads $(FILL_THREADS) flow/report_timing.tcl \
  > $(FILL_DIR)/$(1)/timing_$(3)_$(2).log 2>&1 || { tail -n 20 $(FILL_DIR)/$(1)/timing_$(3)_$(2).log; exit 1; }

FILL_INTERFACES = LAYOUT_LEFS="$(LAYOUT_LEFS)" CORNER_LIBS="$(call corner_libs,$(2))" LAYOUT_DEF=$(4) \
  CORNER=$(2) MODE=$(3) LAYOUT_SDC=$(5) SPEF_IN=$(call fill_spef_$(1),$(2)) \
  SLACK_REPORT=$(FILL_DIR)/$(1)/interfaces_$(3)_$(2).txt \
  timeout 1800 openroad -exit -no_init -threads $(FILL_THREADS) flow/interface_slack.tcl \
  > $(FILL_DIR)/$(1)/interfaces_$(3)_$(2).log 2>&1 || { tail -n 20 $(FILL_DIR)/$(1)/interfaces_$(3)_$(2).log; exit 1; }

# Extraction with the same rules and factors as the hand-off SPEF: variant, corner
define fill_extraction_rule
$(call fill_spef_$(1),$(2)) $(FILL_DIR)/$(1)/timing_func_$(2).rpt &: $(fill_def_$(1)) $(FUNC_LAYOUT_SDC) $(FLOW_MIRROR)/report_timing.tcl
	mkdir -p $(FILL_DIR)/$(1) $(dir $(call fill_spef_$(1),$(2)))
	$$(call FILL_TIMING,$(1),$(2),func,$(fill_def_$(1)),LAYOUT_SDC=$(FUNC_LAYOUT_SDC) RCX_RULES=$(RCX_RULES_FILE) \
	  CAP_FACTOR=$(CAP_FACTOR_$(2)) SPEF_OUT=$(call fill_spef_$(1),$(2)))
endef
$(foreach corner,$(FILL_CORNERS),$(eval $(call fill_extraction_rule,unfilled,$(corner))))
$(foreach corner,$(LAYOUT_CORNERS),$(eval $(call fill_extraction_rule,filled,$(corner))))

define fill_timing_rules
$(FILL_DIR)/$(1)/timing_shift_$(2).rpt: $(call fill_spef_$(1),$(2)) $(SHIFT_SDC) $(FLOW_MIRROR)/report_timing.tcl
	$$(call FILL_TIMING,$(1),$(2),shift,$(fill_def_$(1)),LAYOUT_SDC=$(SHIFT_SDC) SPEF_IN=$(call fill_spef_$(1),$(2)))

$(FILL_DIR)/$(1)/interfaces_func_$(2).txt: $(call fill_spef_$(1),$(2)) $(FUNC_LAYOUT_SDC) $(FLOW_MIRROR)/interface_slack.tcl
	$$(call FILL_INTERFACES,$(1),$(2),func,$(fill_def_$(1)),$(FUNC_LAYOUT_SDC))

$(FILL_DIR)/$(1)/interfaces_shift_$(2).txt: $(call fill_spef_$(1),$(2)) $(SHIFT_SDC) $(FLOW_MIRROR)/interface_slack.tcl
	$$(call FILL_INTERFACES,$(1),$(2),shift,$(fill_def_$(1)),$(SHIFT_SDC))
endef
$(foreach variant,$(FILL_VARIANTS),$(foreach corner,$(FILL_CORNERS),$(eval $(call fill_timing_rules,$(variant),$(corner)))))

FILL_TIMING_FILES := $(foreach variant,$(FILL_VARIANTS),$(foreach corner,$(FILL_CORNERS),$(foreach mode,$(FILL_MODES), \
  $(FILL_DIR)/$(variant)/timing_$(mode)_$(corner).rpt $(FILL_DIR)/$(variant)/interfaces_$(mode)_$(corner).txt)))
fill-timing: $(FILL_TIMING_FILES) $(FILL_DIR)/wires.txt

# Wire count: the extraction with the fill grounded must read exactly one wire more per fill
# shape than the extraction as drawn, or it did not see the fill whole
$(FILL_DIR)/wires.txt: $(foreach variant,$(FILL_VARIANTS),$(foreach corner,$(FILL_CORNERS),$(FILL_DIR)/$(variant)/timing_func_$(corner).rpt)) \
    $(FILL_NET_DEF) flow/fill_tables.py
	$(FLOW_PYTHON) flow/fill_tables.py wires --fill-log $(FILL_LOG) --out $@.tmp $(foreach corner,$(FILL_CORNERS), \
	  --extraction $(corner) $(FILL_DIR)/unfilled/timing_func_$(corner).log $(FILL_DIR)/filled/timing_func_$(corner).log)
	mv $@.tmp $@

ifeq ($(OWN_FILL),)

# The same extraction on the copy that holds the shapes as DEF fill, which the
# extractor skips. Its parasitics must fail the capacitance check below.
$(FILL_DIR)/fills_section/$(TOP)_slow.spef: $(FILLED_DEF) $(FUNC_LAYOUT_SDC) $(FLOW_MIRROR)/report_timing.tcl
	mkdir -p $(@D)
	$(call FILL_TIMING,fills_section,slow,func,$(FILLED_DEF),LAYOUT_SDC=$(FUNC_LAYOUT_SDC) RCX_RULES=$(RCX_RULES_FILE) \
	  CAP_FACTOR=$(CAP_FACTOR_slow) SPEF_OUT=$@)

endif

# Net capacitance with and without fill at the slow corner. The fill counts as seen
# when the total rises by FILL_MIN_CAP_RISE percent or more.
FILL_MIN_CAP_RISE := 1.0
FILL_CAPACITANCE = $(FLOW_PYTHON) flow/fill_tables.py capacitance --before $(call fill_spef_unfilled,slow) \
  --after $(1) --min-rise $(FILL_MIN_CAP_RISE) --out $(2)

$(FILL_DIR)/capacitance.rst: $(call fill_spef_unfilled,slow) $(call fill_spef_filled,slow) flow/fill_tables.py
	$(call FILL_CAPACITANCE,$(call fill_spef_filled,slow),$@.tmp)
	mv $@.tmp $@

ifeq ($(OWN_FILL),)

# GDS streamed from the filled copy as the flow streams the release, with the cells'
# and macros' layouts merged. The flow's layer technology names its LEF files relative
# to the results folder, and from any other folder the stream drops every routing via
# with no more than a warning, so the copy names them by full path.
FLOW_OBJECTS := $(FLOW_WORK)/objects/ihp-sg13g2/savory_edc/base
FILL_STREAM_LEFS := $(FLOW_OBJECTS)/klayout_tech.lef $(filter-out %/sg13g2_tech.lef,$(LAYOUT_LEFS))
FILL_GDS_INPUTS := $(PLATFORM_HOME)/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

$(FILL_DIR)/klayout.lyt: $(FLOW_OBJECTS)/klayout.lyt
	mkdir -p $(@D)
	sed -E 's#<lef-files>.*</lef-files>#$(foreach lef,$(FILL_STREAM_LEFS),<lef-files>$(lef)</lef-files>)#' $< > $@
	test $$(grep -o '<lef-files>/[^<]*</lef-files>' $@ | wc -l) -eq $(words $(FILL_STREAM_LEFS))

$(FILLED_GDS): $(FILLED_DEF) $(FILL_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='$(shell sed -n 's/^export GDS_ALLOW_EMPTY *= *//p' $(PLATFORM_HOME)/config.mk)' \
	  timeout 1800 klayout -zz -rd design_name=$(TOP) -rd in_def=$(FILLED_DEF) -rd in_files="$(FILL_GDS_INPUTS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FILL_DIR)/klayout.lyt \
	  -rd layer_map=$(PLATFORM_HOME)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py > $(FILL_DIR)/stream.log 2>&1 \
	  || { tail -n 20 $(FILL_DIR)/stream.log; exit 1; }
	grep -q 'No orphan cells' $(FILL_DIR)/stream.log
	! grep -m 5 -E 'Invalid via|not found' $(FILL_DIR)/stream.log

# Fill against the release GDS: every other shape unchanged, spacing to drawn metal and
# between fill shapes as the rules ask, nothing in the notch
FILL_CHECK = $(KLAYOUT_PYTHON) flow/fill_check.py --release $(1) --filled $(2) --top $(TOP) \
  --rules $(FILL_RULES) --notch $(NOTCH_BOX) --threads $(FILL_THREADS)

$(FILL_DIR)/fill_check.txt: $(HANDOFF_GDS) $(FILLED_GDS) flow/fill_check.py
	$(call FILL_CHECK,$(HANDOFF_GDS),$(FILLED_GDS)) > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	tail -n 1 $@

# The kit's density rules, density only, on the release GDS and on the filled one. The
# kit's runner exits non-zero whenever a rule has markers, so a run counts as done when
# its log says that it completed, and the tables read the markers.
DRC_RUNNER := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
FILL_DENSITY = rm -rf $(FILL_DIR)/density_$(1) && mkdir -p $(FILL_DIR)/density_$(1) && \
  { timeout 7200 $(KLAYOUT_PYTHON) $(DRC_RUNNER) --path=$(2) --topcell=$(TOP) --density_only --mp=1 \
    --density_thr=$(FILL_THREADS) --run_dir=$(FILL_DIR)/density_$(1) > $(FILL_DIR)/density_$(1).log 2>&1; \
    status=$$?; grep -q 'Completed running Density checks' $(FILL_DIR)/density_$(1).log \
    || { echo "density run on $(2) did not complete (exit $$status)"; tail -n 20 $(FILL_DIR)/density_$(1).log; exit 1; }; }

$(FILL_DIR)/density_unfilled/done: $(HANDOFF_GDS)
	$(call FILL_DENSITY,unfilled,$(HANDOFF_GDS))
	touch $@

$(FILL_DIR)/density_filled/done: $(FILLED_GDS)
	$(call FILL_DENSITY,filled,$(FILLED_GDS))
	touch $@

fill-density: $(FILL_DIR)/density_unfilled/done $(FILL_DIR)/density_filled/done

# Tables of the study, named by the commit that the tree was at
$(FILL_DIR)/fill_study.rst: $(FILL_TIMING_FILES) $(FILL_DIR)/capacitance.rst $(FILL_DIR)/fill_check.txt \
    $(FILL_DIR)/density_unfilled/done $(FILL_DIR)/density_filled/done flow/fill_tables.py
	$(FLOW_PYTHON) flow/fill_tables.py study --study $(FILL_DIR) --corners $(FILL_CORNERS) --modes $(FILL_MODES) \
	  --notch $(NOTCH_BOX) --commit $$(git rev-parse --short HEAD) --out $@.tmp
	mv $@.tmp $@

# The capacitance check must fail on the parasitics of the DEF-fill copy, and the
# tables and the fill check on damaged inputs
fill-selftest: $(FILL_DIR)/fills_section/$(TOP)_slow.spef $(FILL_DIR)/capacitance.rst $(FILL_TIMING_FILES) \
    $(FILL_DIR)/density_filled/done $(FILL_DIR)/wires.txt
	! $(call FILL_CAPACITANCE,$(FILL_DIR)/fills_section/$(TOP)_slow.spef,$(FILL_DIR)/fills_section/capacitance.rst) \
	  > $(FILL_DIR)/fills_section/capacitance.log 2>&1
	grep '^FAIL' $(FILL_DIR)/fills_section/capacitance.log
	@echo "ok   capacitance check fails on parasitics that ignore the fill"
	rm -rf $(FILL_DIR)/selftest
	$(FLOW_PYTHON) flow/fill_tables.py selftest --study $(FILL_DIR) --work $(FILL_DIR)/selftest
	$(FLOW_PYTHON) flow/fill_tables.py timing-selftest --study $(FILL_DIR) --fill-log $(FILL_LOG) \
	  --work $(FILL_DIR)/selftest/wires
	$(KLAYOUT_PYTHON) flow/fill_check.py --selftest $(FILL_DIR)/selftest --rules $(FILL_RULES)
else
fill-study fill-density:
	@echo "$@ holds a copy filled by the router to the release, but the $(HANDOFF_SOURCE) layout holds its own fill: make fill-timing-tables"
	@exit 1

ifneq ($(OWN_FILL_REFERENCE),)
# Interface slack of the database before the fill, with the parasitics of its own hand-off set
fill_def_reference := $(abspath build/$(OWN_FILL_REFERENCE)/final/$(TOP).def)
fill_spef_reference = $(abspath build/$(OWN_FILL_REFERENCE)/handoff)/$(TOP)_$(1).spef
FILL_REFERENCE_WORK := $(abspath build/$(OWN_FILL_REFERENCE)/handoff_work)
FILL_REFERENCE_TIMING := $(foreach corner,$(FILL_CORNERS),$(foreach mode,$(FILL_MODES),$(FILL_REFERENCE_WORK)/timing_$(mode)_$(corner).rpt))
FILL_REFERENCE_INPUTS := $(fill_def_reference) $(foreach corner,$(FILL_CORNERS),$(call fill_spef_reference,$(corner)))

$(FILL_REFERENCE_TIMING) $(FILL_REFERENCE_INPUTS):
	@echo "$@ is missing: make timing handoff HANDOFF_SOURCE=$(OWN_FILL_REFERENCE) writes it"
	@exit 1

define fill_reference_rule
$(FILL_DIR)/reference/interfaces_$(1)_$(2).txt: $(call fill_spef_reference,$(2)) $(fill_def_reference) $(layout_sdc_$(1)) \
    $(FLOW_MIRROR)/interface_slack.tcl
	mkdir -p $(FILL_DIR)/reference
	$$(call FILL_INTERFACES,reference,$(2),$(1),$(fill_def_reference),$(layout_sdc_$(1)))
endef
$(foreach corner,$(FILL_CORNERS),$(foreach mode,$(FILL_MODES),$(eval $(call fill_reference_rule,$(mode),$(corner)))))

FILL_REFERENCE_INTERFACES := $(foreach corner,$(FILL_CORNERS),$(foreach mode,$(FILL_MODES),$(FILL_DIR)/reference/interfaces_$(mode)_$(corner).txt))
fill-timing: $(FILL_REFERENCE_INTERFACES)
FILL_TABLE_INPUTS := $(FILL_REFERENCE_INTERFACES) $(FILL_REFERENCE_TIMING)
FILL_TABLE_REFERENCE := --reference $(FILL_REFERENCE_WORK)
else
# The previous release's filled layout, as its own fill timing left it: both variants per mode and corner
FILL_RELEASE_STUDY := $(abspath build/$(OWN_FILL_RELEASE)/fill)
FILL_RELEASE_FILES := $(foreach variant,$(FILL_VARIANTS),$(foreach corner,$(FILL_CORNERS),$(foreach mode,$(FILL_MODES), \
  $(FILL_RELEASE_STUDY)/$(variant)/timing_$(mode)_$(corner).rpt $(FILL_RELEASE_STUDY)/$(variant)/interfaces_$(mode)_$(corner).txt)))

$(FILL_RELEASE_FILES):
	@echo "$@ is missing: make fill-timing HANDOFF_SOURCE=$(OWN_FILL_RELEASE) writes it"
	@exit 1

FILL_TABLE_INPUTS := $(FILL_RELEASE_FILES)
FILL_TABLE_REFERENCE := --release $(FILL_RELEASE_STUDY) --release-name "$(OWN_FILL_RELEASE_NAME)"
endif

# Before and after per mode and corner, named by the commit that the tree was at. Against a database
# before the fill, the tables stop unless the layout as drawn times exactly as that database.
fill-timing-tables: $(FILL_DIR)/fill_timing.rst
	cat $<

$(FILL_DIR)/fill_timing.rst: $(FILL_TIMING_FILES) $(FILL_TABLE_INPUTS) $(FILL_DIR)/wires.txt \
    $(FILL_DIR)/capacitance.rst flow/fill_tables.py
	$(FLOW_PYTHON) flow/fill_tables.py timing --study $(FILL_DIR) $(FILL_TABLE_REFERENCE) \
	  --corners $(FILL_CORNERS) --modes $(FILL_MODES) --commit $$(git rev-parse --short HEAD) \
	  --target "fill-timing-tables HANDOFF_SOURCE=$(HANDOFF_SOURCE)" --wires $(FILL_DIR)/wires.txt --out $@.tmp
	mv $@.tmp $@

# The capacitance check must fail on the drawn parasitics given as the filled ones, the wire count
# check on the drawn extraction given as the filled one and on damaged logs, and the tables on a
# drawn variant that differs from the database before the fill, or on a release without one report
fill-selftest: $(FILL_DIR)/wires.txt $(FILL_DIR)/capacitance.rst $(FILL_TIMING_FILES) $(FILL_TABLE_INPUTS)
	rm -rf $(FILL_DIR)/selftest
	mkdir -p $(FILL_DIR)/selftest
	! $(call FILL_CAPACITANCE,$(call fill_spef_unfilled,slow),$(FILL_DIR)/selftest/capacitance.rst) \
	  > $(FILL_DIR)/selftest/capacitance.log 2>&1
	grep '^FAIL' $(FILL_DIR)/selftest/capacitance.log
	@echo "ok   capacitance check fails on the drawn parasitics given as the filled ones"
	$(FLOW_PYTHON) flow/fill_tables.py timing-selftest --study $(FILL_DIR) --fill-log $(FILL_LOG) \
	  $(FILL_TABLE_REFERENCE) --work $(FILL_DIR)/selftest

# The manifest must stop on a filled block whose GDS top cell has lost its Activ fill
MANIFEST_DAMAGED := $(HANDOFF_OUT)/manifest_damaged
.PHONY: manifest-fill-selftest
manifest-fill-selftest: $(HANDOFF)/$(TOP).gds
	rm -rf $(MANIFEST_DAMAGED)
	$(KLAYOUT_PYTHON) flow/test_handoff_readback.py unfill --gds $(HANDOFF)/$(TOP).gds --layer 1/22 \
	  --out $(MANIFEST_DAMAGED)/$(TOP).gds
	! $(KLAYOUT_PYTHON) flow/handoff_readback.py manifest --handoff $(MANIFEST_DAMAGED) --signoff $(SIGNOFF_REPORT) \
	  --source-def $(HANDOFF_DEF) --id-rtl $(HANDOFF_RTL)/control_regs.sv --reference-lef $(FROZEN_HANDOFF)/$(TOP).lef \
	  $(MANIFEST_OPTIONS) --out $(MANIFEST_DAMAGED)/MANIFEST.txt > $(MANIFEST_DAMAGED)/manifest.log 2>&1
	grep 'handed over filled, but its top cell holds no fill on Activ$$' $(MANIFEST_DAMAGED)/manifest.log
	test ! -e $(MANIFEST_DAMAGED)/MANIFEST.txt
	@echo "ok   manifest stops on a filled block whose GDS top cell lacks the Activ fill"
handoff-selftest: manifest-fill-selftest
endif
