# Reports from the sign-off run folders: IR drop, hot spots and maps, and the worst timing paths

# The hand-off source's sign-off runs, under the virus and the sustained workload, each with the
# limits of its own configuration
IR_VIRUS_RUN ?= $(HANDOFF_SIGNOFF)
IR_SUSTAINED_RUN ?= $(HANDOFF_SIGNOFF)_sustained
IR_VIRUS_LIMITS ?= signoff/$(notdir $(IR_VIRUS_RUN)).limits.toml
IR_SUSTAINED_LIMITS ?= signoff/$(notdir $(IR_SUSTAINED_RUN)).limits.toml
IR_HOT_VDD_MV ?=
IR_HOT_VSS_MV ?=
IR_BEFORE ?=
IR_AFTER ?=
IR_COMPARE ?= $(IR_AFTER)/ir_compare.rst

IR_VENV := build/venv
IR_PYTHON := $(IR_VENV)/bin/python
IR_SELFTEST := build/ir_selftest

.PHONY: ir-report ir-compare ir-report-selftest

# Plotting packages in a venv of our own, stamped with the requirements that built it
$(IR_VENV)/requirements.txt: flow/requirements.txt
	python3 -m venv --system-site-packages $(IR_VENV)
	$(IR_PYTHON) -m pip install --quiet --disable-pip-version-check -r flow/requirements.txt
	cp flow/requirements.txt $@

# Every map names its run and the commit of its layout. The commit is that of this checkout,
# marked +changes when tracked files differ from it, unless IR_LAYOUT_COMMIT gives it. The run is
# IR_RUN_NAME, else RUN, which make signoff passes down, else a local build at that commit.
IR_LAYOUT_COMMIT ?= $(shell git rev-parse --short=7 HEAD)$(if $(shell git status --porcelain --untracked-files=no),+changes)
IR_RUN_NAME ?= $(RUN)

ir-report: $(IR_VENV)/requirements.txt
	$(IR_PYTHON) flow/ir_report.py report \
	  --virus $(IR_VIRUS_RUN) --sustained $(IR_SUSTAINED_RUN) \
	  --virus-limits $(IR_VIRUS_LIMITS) --sustained-limits $(IR_SUSTAINED_LIMITS) \
	  --def $(HANDOFF_DEF) $(addprefix --lef ,$(LAYOUT_LEFS)) --rtl $(HANDOFF_RTL)/savory_edc.sv \
	  $(if $(IR_HOT_VDD_MV),--hot-vdd-mv $(IR_HOT_VDD_MV)) $(if $(IR_HOT_VSS_MV),--hot-vss-mv $(IR_HOT_VSS_MV)) \
	  --run-name "$(or $(IR_RUN_NAME),local build at $(IR_LAYOUT_COMMIT))" --layout-commit "$(IR_LAYOUT_COMMIT)" \
	  --out $(IR_OUT)

# The committed maps in doc/, redrawn from the released layout's sign-off runs. A committed
# map must name a run that the run table lists, so there is no default name here.
IR_DOC_MAPS := ir_virus_vdd ir_virus_vss ir_sustained_vdd ir_sustained_vss

.PHONY: ir-doc-maps
ir-doc-maps:
	@test -n "$(IR_RUN_NAME)" || \
	  { echo "ir-doc-maps needs the run that made the sign-off folders: IR_RUN_NAME=... or RUN=..."; exit 1; }
	$(MAKE) --no-print-directory ir-report
	$(foreach map,$(IR_DOC_MAPS),cp $(IR_OUT)/$(map).png doc/$(map).png;)

ir-compare: $(IR_VENV)/requirements.txt
	@test -n "$(IR_BEFORE)" -a -n "$(IR_AFTER)" || \
	  { echo "ir-compare needs IR_BEFORE=dir and IR_AFTER=dir, two ir-report folders"; exit 1; }
	$(IR_PYTHON) flow/ir_report.py compare --before $(IR_BEFORE) --after $(IR_AFTER) --out $(IR_COMPARE)

# The report must pass a small made-up layout and fail each damaged copy of its runs
ir-report-selftest: $(IR_VENV)/requirements.txt
	rm -rf $(IR_SELFTEST)
	$(IR_PYTHON) flow/test_ir_report.py $(IR_SELFTEST)

# Where the drop lies: the virus load on the routed layout with one group of layers at a
# ten-thousandth of its resistance, one session per group. The figures are estimates beside
# the sign-off run's, since they reuse its power table on the taps alone.
IR_WHATIF_RUN ?= $(IR_VIRUS_RUN)
IR_WHATIF_OUT ?= build/flow/ir_whatif
IR_WHATIF_GROUPS := none top_metal top_metal2 via_stack metal1

.PHONY: ir-whatif
ir-whatif: $(FINAL_DEF) $(IR_WHATIF_RUN)/power/instances.tsv
	rm -rf $(IR_WHATIF_OUT)
	mkdir -p $(IR_WHATIF_OUT)
	for group in $(IR_WHATIF_GROUPS); do \
	  LAYOUT_LEFS="$(LAYOUT_LEFS)" IR_DEF=$(FINAL_DEF) IR_POWER=$(IR_WHATIF_RUN)/power/instances.tsv \
	    IR_SUPPLY=1.2 IR_GROUP=$$group IR_OUT=$(IR_WHATIF_OUT) \
	    timeout 1800 openroad -exit -no_init -threads 4 flow/ir_whatif.tcl > $(IR_WHATIF_OUT)/$$group.log 2>&1 \
	    || { tail -n 20 $(IR_WHATIF_OUT)/$$group.log; exit 1; }; \
	done
	$(FLOW_PYTHON) flow/ir_whatif.py --dir $(IR_WHATIF_OUT) --supply 1.2 --groups $(IR_WHATIF_GROUPS) \
	  | tee $(IR_WHATIF_OUT)/summary.txt

# Worst setup and hold paths of a sign-off run, in both modes, as excerpts for its run record
PATHS_RUN ?= build/signoff/savory_edc
PATHS_SELFTEST := build/path_excerpt_selftest

.PHONY: path-excerpt path-excerpt-selftest
path-excerpt:
	python3 flow/path_excerpt.py $(PATHS_RUN)

path-excerpt-selftest:
	python3 flow/test_path_excerpt.py $(PATHS_SELFTEST)
