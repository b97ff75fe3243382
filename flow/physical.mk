# Physical netlist for the chip's LVS, beside the timing netlist of the hand-off set

PHYSICAL_NETLIST := $(HANDOFF)/$(TOP)_physical.v
PHYSICAL_CHECK := $(HANDOFF_WORK)/physical_check.txt
PHYSICAL_CHECK_RUN = $(KLAYOUT_PYTHON) flow/physical_netlist_check.py --gds $(HANDOFF)/$(TOP).gds \
  --def $(HANDOFF_DEF) --netlist $(1) --top $(TOP) --lef $(LAYOUT_LEFS)

$(PHYSICAL_NETLIST): $(HANDOFF_DEF) $(FLOW_MIRROR)/physical_netlist.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(HANDOFF_DEF) PHYSICAL_OUT=$(HANDOFF_WORK)/physical.v \
	  timeout 600 $(OPENROAD_EXE) -exit -no_init -threads 2 flow/physical_netlist.tcl \
	  > $(HANDOFF_WORK)/physical_netlist.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/physical_netlist.log; exit 1; }
	mv $(HANDOFF_WORK)/physical.v $@

$(PHYSICAL_CHECK): $(PHYSICAL_NETLIST) $(HANDOFF)/$(TOP).gds $(HANDOFF_DEF) $(FLOW_MIRROR)/physical_netlist_check.py
	@test -n "$(KLAYOUT_PYTHON)" || { echo "PYTHON_EXE, a Python with the klayout module, is not set"; exit 1; }
	$(call PHYSICAL_CHECK_RUN,$(PHYSICAL_NETLIST)) > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	grep -E '^(note|PHYSICAL)' $@.tmp
	mv $@.tmp $@

.PHONY: physical-netlist physical-netlist-selftest clean-physical
physical-netlist: $(PHYSICAL_CHECK)
handoff: physical-netlist

# The check must fail on copies of the netlist with one antenna diode left out, with one
# filler's VDD pin on VSS, with a line that is not Verilog and with one filler renamed, and on a
# missing netlist
PHYSICAL_DAMAGED := $(HANDOFF_OUT)/physical_damaged
physical-netlist-selftest: $(PHYSICAL_CHECK)
	rm -rf $(PHYSICAL_DAMAGED)
	mkdir -p $(PHYSICAL_DAMAGED)
	perl -0pe 's/^ sg13g2_antennanp [^;]*;\n//m' $(PHYSICAL_NETLIST) > $(PHYSICAL_DAMAGED)/diode.v
	test $$(grep -c '^ sg13g2_antennanp ' $(PHYSICAL_DAMAGED)/diode.v) -eq \
	  $$(( $$(grep -c '^ sg13g2_antennanp ' $(PHYSICAL_NETLIST)) - 1 ))
	perl -0pe 's/^( sg13g2_fill_\d \S+ \(\.VDD\()VDD\)/$${1}VSS)/m' $(PHYSICAL_NETLIST) > $(PHYSICAL_DAMAGED)/supply.v
	perl -pe 'print "this line is not Verilog\n" if $$. == 40' $(PHYSICAL_NETLIST) > $(PHYSICAL_DAMAGED)/garbled.v
	perl -pe '$$done = 1 if !$$done && s/^( sg13g2_fill_\d )(FILLER_\S+)/$${1}renamed_$$2/' $(PHYSICAL_NETLIST) \
	  > $(PHYSICAL_DAMAGED)/renamed.v
	test $$(grep -c '^ sg13g2_fill_[0-9] renamed_FILLER_' $(PHYSICAL_DAMAGED)/renamed.v) -eq 1
	@for case in "diode:masters and counts equal .*sg13g2_antennanp GDS [0-9]+ netlist" \
	    "supply:supply pins on VDD .*/VDD on VSS" "garbled:netlist .* parsed: line 40:" "missing:file .* is missing" \
	    "renamed:every DEF component is an instance .*; missing FILLER_"; do \
	  name=$${case%%:*}; \
	  ! $(call PHYSICAL_CHECK_RUN,$(PHYSICAL_DAMAGED)/$$name.v) > $(PHYSICAL_DAMAGED)/$$name.txt 2>&1 \
	    && grep -qE "^FAIL $${case#*:}" $(PHYSICAL_DAMAGED)/$$name.txt \
	    && grep -q '^PHYSICAL NETLIST FAIL' $(PHYSICAL_DAMAGED)/$$name.txt \
	    && echo "ok   physical netlist check fails on the $$name copy: $$(grep -m1 '^FAIL' $(PHYSICAL_DAMAGED)/$$name.txt | cut -c1-160)" \
	    || { echo "MISS physical netlist check does not fail on the $$name copy"; cat $(PHYSICAL_DAMAGED)/$$name.txt; exit 1; }; \
	done
handoff-selftest: physical-netlist-selftest

clean-flow: clean-physical
clean-physical:
	rm -rf $(PHYSICAL_DAMAGED)
