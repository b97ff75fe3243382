# Reset-and-load bench: core resets that cut an inspection with results owed, each followed by a
# new load and a full inspection, on revision 0x01 and on revision 0x02's patched copy

include tools/simulator.mk

RESET_LOAD_TOP := savory_edc_reset_load_tb
RESET_LOAD_BUILD := build/reset_load
RESET_LOAD_TIMEOUT := 300
RESET_LOAD_MESSAGE := first row of a point later than three cycles after its queue read

# $(call reset_load_sources,ROOT,RTL) lists the bench's sources from a source tree. The shell
# expands the RTL folder, so that a copy written earlier in the same recipe is seen.
reset_load_sources = $(1)/tb/sram_bench_pkg.sv $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(1)/tb/models/sram_macros.sv $(1)/tb/models/sg13g2_slgcp_1.sv $(2)/*.sv $(1)/tb/$(RESET_LOAD_TOP).sv

# $(call reset_load_run,NAME,ROOT,RTL,REVISION,PLUSARGS) writes the test data with ROOT's model,
# builds the bench on RTL and runs it into build/reset_load/NAME/run.log, with its exit code and
# run time beside it
define reset_load_run
rm -rf $(RESET_LOAD_BUILD)/$(1)/case $(RESET_LOAD_BUILD)/$(1)/run.log
mkdir -p $(RESET_LOAD_BUILD)/$(1)
$(PYTHON) $(2)/tb/reset_load_case.py $(RESET_LOAD_BUILD)/$(1)/case
$(call bench_top_build,$(RESET_LOAD_TOP),$(RESET_LOAD_BUILD)/$(1)/obj,$(call reset_load_sources,$(2),$(3))) \
  > $(RESET_LOAD_BUILD)/$(1)/build.log 2>&1 \
  || { tail -n 30 $(RESET_LOAD_BUILD)/$(1)/build.log; echo "bench does not build"; exit 1; }
start=$$(date +%s%N); \
timeout $(RESET_LOAD_TIMEOUT) $(RESET_LOAD_BUILD)/$(1)/obj/$(RESET_LOAD_TOP) +case=$(RESET_LOAD_BUILD)/$(1)/case \
  +revision=$(4) +period_ns=8.333 $(5) > $(RESET_LOAD_BUILD)/$(1)/run.log 2>&1; \
echo $$? > $(RESET_LOAD_BUILD)/$(1)/status; \
echo $$((($$(date +%s%N) - start) / 100000000)) > $(RESET_LOAD_BUILD)/$(1)/tenths
endef

# A run passes on exit code 0 with "BENCH PASS" as its last line and no failure line of the
# simulator, which the bench itself can't see.
define reset_load_verdict
status=$$(cat $(RESET_LOAD_BUILD)/$(1)/status); tenths=$$(cat $(RESET_LOAD_BUILD)/$(1)/tenths); \
log=$(RESET_LOAD_BUILD)/$(1)/run.log; \
grep -E '^ID |^reset_load: ' $$log | sed 's/^/      /'; \
verdict=$$(grep -v -E '^- |^\s*$$' $$log | tail -n 1); \
if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '$(bench_top_failure)' $$log; then \
  printf "PASS  reset_load  %-30s %4d.%d s\n" "$(2)" $$((tenths / 10)) $$((tenths % 10)); \
else \
  reason=$$(grep -m 1 -e 'BENCH FAIL.*' -e '$(bench_top_failure).*' $$log); \
  printf "FAIL  reset_load  %-30s %4d.%d s  %s\n" "$(2)" $$((tenths / 10)) $$((tenths % 10)) \
    "$${reason:-exit $$status, last line: $$verdict}"; \
  exit 1; \
fi
endef

.PHONY: reset-load-bench reset-load-bench-released reset-load-bench-eco1 reset-load-bench-selftest

reset-load-bench: reset-load-bench-released reset-load-bench-eco1

reset-load-bench-released:
	$(call reset_load_run,released,.,rtl,1,)
	@$(call reset_load_verdict,released,revision 0x01 (rtl))

reset-load-bench-eco1:
	$(MAKE) --no-print-directory eco-source
	$(call reset_load_run,eco1,$(ECO_SRC),$(ECO_SRC)/rtl,2,)
	@$(call reset_load_verdict,eco1,revision 0x02 ($(ECO_SRC)))

# The same bench on a copy of rtl/ whose first_row_latency checks $past(issue, 3), the form before
# the history register, must fail on that assertion, and after a cut of every reset length, since
# the run goes on past each failure. The released sources must pass.
RESET_LOAD_DAMAGED := $(RESET_LOAD_BUILD)/damaged/rtl

reset-load-bench-selftest: reset-load-bench-released
	rm -rf $(RESET_LOAD_DAMAGED)
	mkdir -p $(RESET_LOAD_DAMAGED)
	cp $(RTL_FILES) $(RESET_LOAD_DAMAGED)/
	perl -pi -e 's/\bissue_history\[2\](\s*\|->)/\$$past(issue, 3)$$1/' $(RESET_LOAD_DAMAGED)/bin_lookup.sv
	grep -q '$$past(issue, 3) |-> row_valid && row_first' $(RESET_LOAD_DAMAGED)/bin_lookup.sv \
	  || { echo "the old form of first_row_latency was not written"; exit 1; }
	$(call reset_load_run,damaged,.,$(RESET_LOAD_DAMAGED),1,$(bench_top_keep_going))
	@log=$(RESET_LOAD_BUILD)/damaged/run.log; \
	if ( $(call reset_load_verdict,damaged,old first_row_latency) ) > /dev/null; then \
	  echo "FAIL  reset_load selftest: the bench passes with the old first_row_latency"; exit 1; \
	fi; \
	grep -m 1 '$(RESET_LOAD_MESSAGE)' $$log || { echo "FAIL  reset_load selftest: no first_row_latency failure"; exit 1; }; \
	awk '/^cut [0-9]+: rst_n low/ { cut = $$2; length_ns[cut] = $$5; cuts++ } \
	     /$(RESET_LOAD_MESSAGE)/ && cut != "" && !(cut in hit) { hit[cut] = 1; hits++; lengths[length_ns[cut]] = 1 } \
	     END { for (cut in length_ns) all[length_ns[cut]] = 1; \
	           missed = ""; for (value in all) if (!(value in lengths)) missed = missed " " value; \
	           printf "      first_row_latency fails after %d of %d cuts%s\n", hits, cuts, \
	             missed == "" ? ", at every reset length" : ", never at" missed " ns"; \
	           exit missed != "" || hits == 0 }' $$log \
	  || { echo "FAIL  reset_load selftest: some reset lengths never make the old form fail"; exit 1; }; \
	echo "PASS  reset_load selftest: fails on the old first_row_latency, passes on rtl/"
