# LVS of the hand-off GDS against the physical netlist with the kit's KLayout deck

LVS_THREADS ?= 4
LVS_TIMEOUT ?= 7200
LVS_KLAYOUT ?= klayout
LVS_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/lvs/sg13g2.lvs
LVS_CELL_CDL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl
LVS_MACRO_CDL := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/cdl/$(macro).cdl)
# The SRAMs are compared at their pins. Their own CDL does not match their GDS in this deck
# (RSC_IHPSG13_CDLYX1_DUMMY's resistor and an open QIN pin of RSC_IHPSG13_DFNQMX2IX1), so a
# full compare fails inside the kit's macro whatever the block does.
LVS_BLACK_BOXES ?= RM_IHPSG13_1P_*
LVS_WORK := $(HANDOFF_WORK)/lvs
LVS_PASSED := $(LVS_WORK)/passed.txt
LVS_SCRIPTS := flow/lvs_netlist.py flow/lvs.lvs

# The deck runs with the switches that the kit's run_lvs.py gives it, in deep mode, after
# flow/lvs.lvs, which sets what neither of them takes (threads, black boxes, flattening of the
# cells without devices). Only the tiled steps use more than one thread.
LVS_COMMA := ,
LVS_SPACE := $(LVS_COMMA:,=) $(LVS_COMMA:,=)
LVS_SWITCHES = lvs_threads=$(LVS_THREADS) lvs_black_boxes='$(subst $(LVS_SPACE),$(LVS_COMMA),$(strip $(LVS_BLACK_BOXES)))' run_mode=deep no_net_names=false spice_comments=false net_only=false top_lvl_pins=false \
  no_simplify=false no_series_res=false no_parallel_res=false combine_devices=false purge=false \
  purge_nets=false ignore_top_ports_mismatch=false implicit_nets= topcell=$(TOP) \
  input=$(HANDOFF)/$(TOP).gds schematic=$(1)/$(TOP).cir report=$(1)/$(TOP).lvsdb log=$(1)/$(TOP).log \
  target_netlist=$(1)/$(TOP)_extracted.cir

# Netlist, deck and run of $(1) in folder $(2); the status file holds the exit status of the run.
# KLayout does not stop on SIGTERM inside a long netlist step, so the time-out kills it two
# minutes later.
define LVS_RUN
@test -n "$(KLAYOUT_PYTHON)" || { echo "PYTHON_EXE, a Python with the klayout module, is not set"; exit 1; }
rm -rf $(2)
mkdir -p $(2)
$(KLAYOUT_PYTHON) flow/lvs_netlist.py --netlist $(1) --library $(LVS_CELL_CDL) \
  $(addprefix --library ,$(LVS_MACRO_CDL)) $(addprefix --black-box ,$(LVS_BLACK_BOXES)) \
  --output $(2)/$(TOP).cir --library-copy $(2)/macros.cdl --counts $(2)/masters.txt
printf '# %%include %s\n' $(abspath flow/lvs.lvs) $(LVS_DECK) > $(2)/deck.lvs
/usr/bin/time -v -o $(2)/time.txt timeout -k 120 $(LVS_TIMEOUT) $(LVS_KLAYOUT) -b -r $(2)/deck.lvs \
  $(addprefix -rd ,$(call LVS_SWITCHES,$(2))) > $(2)/klayout.log 2>&1; echo $$? > $(2)/status
endef

LVS_REPORT = $(KLAYOUT_PYTHON) flow/lvs_report.py --log $(1)/$(TOP).log --lvsdb $(1)/$(TOP).lvsdb \
  --time $(1)/time.txt --status $(1)/status --top $(TOP) --timeout $(LVS_TIMEOUT) \
  --masters $(1)/masters.txt --black-box "$(LVS_BLACK_BOXES)" --report $(1)/report.txt --verdict $(1)/verdict.txt

# The run always leaves its status file, and the report reads it. verdict.txt is written on
# every report, passed.txt only on a match.
$(LVS_WORK)/status: $(PHYSICAL_NETLIST) $(HANDOFF)/$(TOP).gds $(LVS_SCRIPTS)
	$(call LVS_RUN,$(PHYSICAL_NETLIST),$(@D))

$(LVS_PASSED): $(LVS_WORK)/status flow/lvs_report.py
	rm -f $@
	$(call LVS_REPORT,$(LVS_WORK)) > /dev/null || { cat $(LVS_WORK)/report.txt; exit 1; }
	head -n 12 $(LVS_WORK)/report.txt
	cp $(LVS_WORK)/verdict.txt $@

.PHONY: lvs-physical lvs-physical-selftest clean-lvs
lvs-physical: $(LVS_PASSED)

# The same LVS must fail on copies of the physical netlist with the A_N and B nets of one
# sg13g2_nand2b_1 swapped, and with one sg13g2_xor2_1 left out. The two runs can go side by
# side (make -j 2), each in about the memory of the full run.
LVS_DAMAGED := $(HANDOFF_OUT)/lvs_damaged
LVS_CASES := swapped missing

$(LVS_DAMAGED)/swapped.v: $(PHYSICAL_NETLIST)
	mkdir -p $(@D)
	perl -0pe 's/^( sg13g2_nand2b_1 [^;]*?\.B\()([^)]*)(\),\s*\.A_N\()([^)]*)\)/$$1$$4$$3$$2)/m' $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^>') -eq 2
	mv $@.tmp $@

$(LVS_DAMAGED)/missing.v: $(PHYSICAL_NETLIST)
	mkdir -p $(@D)
	perl -0pe 's/^ sg13g2_xor2_1 [^;]*;\n//m' $< > $@.tmp
	test $$(grep -c '^ sg13g2_xor2_1 ' $@.tmp) -eq $$(( $$(grep -c '^ sg13g2_xor2_1 ' $<) - 1 ))
	mv $@.tmp $@

.SECONDARY: $(foreach case,$(LVS_CASES),$(LVS_DAMAGED)/$(case)/status)
$(LVS_DAMAGED)/%/status: $(LVS_DAMAGED)/%.v $(HANDOFF)/$(TOP).gds $(LVS_SCRIPTS)
	$(call LVS_RUN,$<,$(@D))

$(LVS_DAMAGED)/%/failed.txt: $(LVS_DAMAGED)/%/status flow/lvs_report.py
	! $(call LVS_REPORT,$(@D)) > /dev/null
	grep -q "ERROR : Netlists don't match" $(@D)/$(TOP).log
	grep -q "^LVS FAIL the deck reports that the netlists don't match" $(@D)/verdict.txt
	echo "ok   LVS fails on the $* copy: $$(cat $(@D)/verdict.txt)" > $@
	{ grep -A 3 '^first unmatched' $(@D)/report.txt || true; } | sed 's/^/     /' >> $@

# A run cut short by the time-out must fail as well
$(LVS_DAMAGED)/timeout/status $(LVS_DAMAGED)/timeout/failed.txt: LVS_TIMEOUT = 30
$(LVS_DAMAGED)/timeout/status: $(PHYSICAL_NETLIST) $(HANDOFF)/$(TOP).gds $(LVS_SCRIPTS)
	$(call LVS_RUN,$<,$(@D))

$(LVS_DAMAGED)/timeout/failed.txt: $(LVS_DAMAGED)/timeout/status flow/lvs_report.py
	! $(call LVS_REPORT,$(@D)) > /dev/null
	grep -q "^LVS FAIL timed out after 30 s" $(@D)/verdict.txt
	echo "ok   LVS fails when the time-out stops it: $$(cat $(@D)/verdict.txt)" > $@

lvs-physical-selftest: $(LVS_PASSED) $(foreach case,$(LVS_CASES) timeout,$(LVS_DAMAGED)/$(case)/failed.txt)
	@cat $(foreach case,$(LVS_CASES) timeout,$(LVS_DAMAGED)/$(case)/failed.txt)

clean-flow: clean-lvs
clean-lvs:
	rm -rf $(LVS_WORK) $(LVS_DAMAGED)
