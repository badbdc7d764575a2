# ----------------------------------------------------------------------------
# stall_probe.mk : write-window probe runs of the stall case
# ----------------------------------------------------------------------------

.PHONY: stall-fault stall-probe

# RTL of each run, a folder with the files of rtl/. The fault takes the age
# check one epoch later than the write engine's window covers, the form of
# release 1.2, in a copy of rtl/.
STALL_FAULT_PATCH := tests/faults/age_check_late.patch
STALL_FAULT_DIR   := $(BUILD)/faults/age_check_late
STALL_FAULT_RTL   ?= $(STALL_FAULT_DIR)/rtl
STALL_PROBE_RTL   ?= rtl
STALL_LOGS        ?= $(BUILD)/logs/stall_probe

$(STALL_FAULT_DIR)/inputs: $(BLOCK_RTL) $(STALL_FAULT_PATCH)

$(STALL_FAULT_DIR)/patched: $(STALL_FAULT_DIR)/inputs
	$(call fault_copy,$(STALL_FAULT_DIR),$(STALL_FAULT_PATCH))

$(patsubst rtl/%,$(STALL_FAULT_DIR)/rtl/%,$(BLOCK_RTL)): $(STALL_FAULT_DIR)/patched
	@test -f $@

STALL_DESIGN := design.json
STALL_EXTRA  := +test=narrow +test=stall
STALL_RUNS   := 14
STALL_BENCH  := tb/ibc_rate_tb.sv tests/stall_probe.sv $(wildcard sim/*.v)
STALL_CASE   := $(foreach suffix,len ing fb exp code,tests/cases/stall.$(suffix).hex)
STALL_LOG    := $(BUILD)/logs/stall_fault.log

# The stall case sent without the write-cycle count of rule 3. No stream
# that keeps rules 1 and 3 brings a bypass entry to the age check, so this
# is the run that reaches it.
STALL_BEYOND := +test=stall +feedback_pace=off

stall_run = $(call SIMULATOR,ibc_rate_tb,$(SIMULATOR_TIMESCALE) $(STALL_BENCH) $(call wrap_files,$(1)) $(2))

# Plusargs of each run, a line each: the locked list, then the narrow-picture
# and stall cases
stall_bench_list = python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
    print("\n".join(dict.fromkeys(runs + sys.argv[2:])))' $(1) $(STALL_EXTRA)

# With the age check one epoch late, the stall case sent beyond rule 3 must
# stop for good: the testbench's watchdog ends the run, and the probe must
# have seen an entry leave its write window. The run fails by design, so its
# status is ignored and the log must show the testbench's verdict, the
# time-out and the probe's report.
stall-fault: $(call wrap_files,$(STALL_FAULT_RTL)) $(STALL_BENCH) $(STALL_CASE)
	@mkdir -p $(BUILD)/logs
	@start=$$(date +%s); \
	$(call stall_run,$(STALL_FAULT_RTL),$(STALL_BEYOND)) > $(STALL_LOG) 2>&1; \
	echo "stall_fault: $$(( $$(date +%s) - start )) s, see $(STALL_LOG)"
	@! grep -q '^BENCH PASS' $(STALL_LOG) || { echo "stall-fault: the run passed, so the RTL did not stall"; exit 1; }
	@grep -q '^BENCH FAIL' $(STALL_LOG) || { echo "stall-fault: the run did not reach the testbench's verdict"; exit 1; }
	@grep -m1 'watchdog: no transfer' $(STALL_LOG) || { echo "stall-fault: the run did not time out"; exit 1; }
	@grep -m1 'stall probe: cycle [0-9]*: entry outside its write window' $(STALL_LOG) \
	    || { echo "stall-fault: the probe saw no entry outside its write window"; exit 1; }
	@grep -q '^stall probe: [1-9][0-9]* window violations' $(STALL_LOG) \
	    || { echo "stall-fault: the probe counted no violation"; exit 1; }
	@grep -h '^stall probe:' $(STALL_LOG)

# The RTL must pass every run of the list with the probe bound in, with no
# entry outside its window, no epoch field wrong and the age check as
# specified in every cycle. Every run of the list keeps rules 1 and 3, and
# with 16 bypass entries and five-bit epochs none of them holds issue on the
# age check (the stall case comes nearest, 13 epochs against 16).
#
# The stall case sent beyond rule 3 must make the age check hold issue and
# still deliver every result beat with the probe clean. Its testbench
# verdict fails, because the pace monitor reports the words that break
# rule 3, so the run passes when those reports are its only errors.
stall-probe: $(call wrap_files,$(STALL_PROBE_RTL)) $(STALL_BENCH) $(STALL_CASE) $(STALL_DESIGN)
	@mkdir -p $(STALL_LOGS)
	@rm -f $(STALL_LOGS)/*.log
	@status=0; count=0; \
	runs=$$($(call stall_bench_list,$(STALL_DESIGN))) || { echo "stall-probe: $(STALL_DESIGN) has no testbench list"; exit 1; }; \
	echo "$$runs" | grep -qx '+test=stall' || { echo "stall-probe: the testbench list has no stall case"; exit 1; }; \
	while read -r args; do \
	    log=$(STALL_LOGS)/$$(echo "$$args" | tr -d '+' | tr ' =' ',-').log; \
	    start=$$(date +%s); \
	    $(call stall_run,$(STALL_PROBE_RTL),$$args) > $$log 2>&1; \
	    result=""; \
	    if [ "$$args" = "$(STALL_BEYOND)" ]; then \
	        errors=$$(sed -n 's/^BENCH FAIL: \([0-9]*\) errors$$/\1/p' $$log); \
	        monitor=$$(grep -Ec '^ERROR: .*: pace monitor: [0-9]+ (words broke the feedback rules|marked words kept the rules)$$' $$log); \
	        [ -n "$$errors" ] && [ "$$errors" = "$$monitor" ] || result="$$result testbench"; \
	        grep -q '^pace monitor: word [0-9]* in cycle [0-9]* breaks rule 3' $$log || result="$$result within-rules"; \
	        grep -Eq '^stall probe: the bypass age check held issue in [1-9][0-9]* cycles' $$log || result="$$result not-held"; \
	    else \
	        count=$$((count + 1)); \
	        grep -q '^BENCH PASS' $$log || result="$$result testbench"; \
	        grep -q '^stall probe: the bypass age check held issue in 0 cycles' $$log || result="$$result held"; \
	    fi; \
	    grep -q '^stall probe: 0 window violations and 0 epoch errors' $$log || result="$$result probe"; \
	    grep -q '^stall probe: 0 age check errors' $$log || result="$$result age-check"; \
	    if [ -n "$$result" ]; then result="fail:$$result"; status=1; else result=pass; fi; \
	    echo "stall_probe: $$args: $$result, $$(( $$(date +%s) - start )) s, $$(grep -h '^FIGURE cycles' $$log)"; \
	done <<< "$$runs"$$'\n'"$(STALL_BEYOND)"; \
	[ $$count -eq $(STALL_RUNS) ] || { echo "stall-probe: $$count runs in the list, not $(STALL_RUNS)"; status=1; }; \
	for args in +test=stall "$(STALL_BEYOND)"; do \
	    grep -h '^stall probe:' $(STALL_LOGS)/$$(echo "$$args" | tr -d '+' | tr ' =' ',-').log; \
	done; \
	exit $$status
