# ----------------------------------------------------------------------------
# ring_probe.mk : candidate ring scoreboard runs and planted ring faults
# ----------------------------------------------------------------------------

.PHONY: ring-probe ring-fault

# RTL of the runs, a folder with the files of rtl/
RING_PROBE_RTL ?= rtl
RING_BENCH     := tb/ibc_rate_tb.sv tests/ring_probe.sv tests/issue_probe.sv $(wildcard sim/*.v)
RING_LIST      := tb/runs.txt
RING_EXTRA     := +test=narrow +test=stall
RING_LOGS      ?= $(BUILD)/logs/ring_probe

ring_run = $(call SIMULATOR,ibc_rate_tb,$(SIMULATOR_TIMESCALE) $(RING_BENCH) $(1) $(2))

# Plusargs of each run, a line each: the locked list, the narrow-picture and
# stall cases, and the throughput and latency cases as perf-cases runs them
ring_runs = { cat $(RING_LIST); printf '%s\n' $(RING_EXTRA); \
    for case in $(PERF_CASES); do echo "+test=$$case +measure +release_spacing=off"; done; }

# Holes, most at once, waited writes and their cycles, from a log
ring_figures = sed -nE 's/^ring probe: [0-9]+ writes, [0-9]+ reads, ([0-9]+) holes, at most ([0-9]+) at once, ([0-9]+) writes waited on a full hole queue \(([0-9]+) cycles\).*/\1 \2 \3 \4/p' $(1)

# Issues two cycles after the previous one with the history changed between
issue_figures = sed -nE 's/^issue probe: [0-9]+ issues, [0-9]+ two cycles after the previous, ([0-9]+) of them with the history changed$$/\1/p' $(1)

# Every run must pass the testbench with the scoreboard clean. The perf
# cases come from perf_cases.mk, so a list without them fails. Some run must
# fill the hole queue, so that the scoreboard has followed the ring at the
# queue's limit, and some run must issue a block two cycles after another
# with the history table changed between, so that the model's results have
# checked the hold of the history snapshot.
ring-probe: $(call wrap_files,$(RING_PROBE_RTL)) $(RING_BENCH) $(RING_LIST)
	@mkdir -p $(RING_LOGS)
	@rm -f $(RING_LOGS)/*.log
	@[ -n "$(PERF_CASES)" ] || { echo "ring-probe: no perf cases, perf_cases.mk is not included"; exit 1; }
	@status=0; count=0; total=0; most=0; waited=0; changed=0; \
	while read -r args; do \
	    [ -n "$$args" ] || continue; \
	    count=$$((count + 1)); \
	    log=$(RING_LOGS)/$$(echo "$$args" | tr -d '+' | tr ' =' ',-').log; \
	    start=$$(date +%s); \
	    $(call ring_run,$(call wrap_files,$(RING_PROBE_RTL)),$$args) > $$log 2>&1; \
	    run_status=$$?; \
	    result=""; \
	    [ $$run_status -eq 0 ] || result="$$result status-$$run_status"; \
	    grep -q '^BENCH PASS' $$log || result="$$result testbench"; \
	    grep -q '^ring probe: 0 errors in [1-9][0-9]* cycles' $$log || result="$$result probe"; \
	    read -r holes at_once writes cycles <<< "$$($(call ring_figures,$$log))"; \
	    [ -n "$$cycles" ] || { result="$$result no-figures"; holes=0; at_once=0; writes=0; cycles=0; }; \
	    close=$$($(call issue_figures,$$log)); \
	    [ -n "$$close" ] || { result="$$result no-issue-figures"; close=0; }; \
	    if [ -n "$$result" ]; then result="fail:$$result"; status=1; else result=pass; fi; \
	    total=$$((total + holes)); waited=$$((waited + writes)); changed=$$((changed + close)); \
	    [ $$at_once -le $$most ] || most=$$at_once; \
	    echo "ring_probe: $$args: $$result, $$(( $$(date +%s) - start )) s, $$holes holes, at most $$at_once at once, $$writes writes waited on a full hole queue ($$cycles cycles), $$close close issues with the history changed"; \
	done < <($(ring_runs)); \
	echo "ring_probe: $$count runs, $$total holes, at most $$most at once, $$waited writes waited on a full hole queue"; \
	[ $$most -eq 16 ] || { echo "ring-probe: no run filled the hole queue"; status=1; }; \
	echo "ring_probe: $$changed issues two cycles after the previous with the history changed"; \
	[ $$changed -gt 0 ] || { echo "ring-probe: no run issued a block two cycles after another with the history changed"; status=1; }; \
	exit $$status

# ============================================================================
# Planted ring faults
# ============================================================================

# Each fault patch applies to a copy of rtl/, and the workload run with the
# scoreboard must fail with the scoreboard's own report of the fault: a read
# of a skipped word, and a bank read and written in one cycle.
RING_FAULTS    := ring_hole_not_passed ring_skip_same_bank
RING_FAULT_RUN := +test=workload

ring_fault_says_ring_hole_not_passed := read of word [0-9]*, the next in write order is word
ring_fault_says_ring_skip_same_bank  := bank [01] read and written in one cycle

# Words: the fault's name
define ring_fault_rules
$(BUILD)/faults/$(1)/inputs: $(BLOCK_RTL) tests/faults/$(1).patch

$(BUILD)/faults/$(1)/patched: $(BUILD)/faults/$(1)/inputs
	$$(call fault_copy,$(BUILD)/faults/$(1),tests/faults/$(1).patch)

$(patsubst rtl/%,$(BUILD)/faults/$(1)/rtl/%,$(BLOCK_RTL)): $(BUILD)/faults/$(1)/patched
	@test -f $$@
endef

$(foreach fault,$(RING_FAULTS),$(eval $(call ring_fault_rules,$(fault))))

# Words: the fault's name. One shell line that runs the fault and leaves
# status at 1 when the scoreboard did not report it.
ring_fault_check = log=$(BUILD)/logs/ring_fault_$(1).log; start=$$(date +%s); run_status=0; \
    $(call ring_run,$(call wrap_files,$(BUILD)/faults/$(1)/rtl),$(RING_FAULT_RUN)) > $$log 2>&1 || run_status=$$?; \
    errors=$$(sed -n 's/^ring probe: \([0-9]*\) errors in .*/\1/p' $$log); \
    result=""; \
    [ $$run_status -ne 0 ] || result="$$result run-passed"; \
    [ "$${errors:-0}" -gt 0 ] || result="$$result scoreboard-clean"; \
    grep -q 'ring probe: cycle [0-9]*: $(ring_fault_says_$(1))' $$log || result="$$result no-report"; \
    if [ -n "$$result" ]; then result="fail:$$result"; status=1; else result="pass, the scoreboard reported it"; fi; \
    echo "ring_fault: $(1): $$result, exit status $$run_status, $$(( $$(date +%s) - start )) s, $${errors:-no} scoreboard errors, see $$log"; \
    grep -m1 'ring probe: cycle [0-9]*: $(ring_fault_says_$(1))' $$log | sed 's/^/    /';

ring-fault: $(foreach fault,$(RING_FAULTS),$(call wrap_files,$(BUILD)/faults/$(fault)/rtl)) $(RING_BENCH)
	@mkdir -p $(BUILD)/logs
	@status=0; \
	$(foreach fault,$(RING_FAULTS),$(call ring_fault_check,$(fault))) \
	exit $$status
