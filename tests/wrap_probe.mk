# ----------------------------------------------------------------------------
# wrap_probe.mk : feedback-unit probe runs of the narrow and stress cases
# ----------------------------------------------------------------------------

.PHONY: wrap-fault wrap-probe

# RTL of each run, a folder with the files of rtl/, and the case. The fault
# takes the row-start rule out of a copy of rtl/, as release 1.0 had none.
WRAP_FAULT_PATCH := tests/faults/row_start_rule_removed.patch
WRAP_FAULT_DIR   := $(BUILD)/faults/row_start_rule_removed
WRAP_FAULT_RTL   ?= $(WRAP_FAULT_DIR)/rtl
WRAP_PROBE_RTL   ?= rtl
WRAP_TEST        ?= narrow

$(WRAP_FAULT_DIR)/inputs: $(BLOCK_RTL) $(WRAP_FAULT_PATCH)

$(WRAP_FAULT_DIR)/patched: $(WRAP_FAULT_DIR)/inputs
	$(call fault_copy,$(WRAP_FAULT_DIR),$(WRAP_FAULT_PATCH))

$(patsubst rtl/%,$(WRAP_FAULT_DIR)/rtl/%,$(BLOCK_RTL)): $(WRAP_FAULT_DIR)/patched
	@test -f $@

wrap_files = $(patsubst rtl/%,$(1)/%,$(RTL_FILES))
WRAP_BENCH := tb/ibc_rate_tb.sv tests/wrap_probe.sv $(wildcard sim/*.v)
WRAP_CASE  := $(foreach suffix,len ing fb exp,tests/cases/$(WRAP_TEST).$(suffix).hex)
WRAP_LOG   := $(BUILD)/logs/wrap_fault.log
WRAP_FIRST_CASE := $(foreach suffix,len ing fb exp,tests/cases/narrow_first.$(suffix).hex)
WRAP_STRESS_CASE := $(foreach suffix,len ing fb exp,tests/cases/directed.$(suffix).hex)

# The directed case ends in the stress pictures. The ingress is random, so
# that long blocks wait for their candidates while the words sent after their
# release fill the queue.
WRAP_STRESS_ARGS := +test=directed +valid=random +ready=random +seed=11

# The testbench and RTL name no time unit, so SIMULATOR_TIMESCALE gives one.
wrap_run = $(call SIMULATOR,ibc_rate_tb,$(SIMULATOR_TIMESCALE) $(WRAP_BENCH) $(1) +test=$(WRAP_TEST) $(2))

# Without the row-start rule the feedback unit must accept a vector that the
# model rejects, and the probe must see a bypass entry two or more
# generations behind. The run ends with errors by design, so its status is
# ignored and the log must show both, and the probe counts the rule broken.
wrap-fault: $(call wrap_files,$(WRAP_FAULT_RTL)) $(WRAP_BENCH) $(WRAP_CASE)
	@mkdir -p $(BUILD)/logs
	@start=$$(date +%s); \
	$(call wrap_run,$(call wrap_files,$(WRAP_FAULT_RTL)),+wrap_trace) > $(WRAP_LOG) 2>&1; \
	echo "wrap_fault: $$(( $$(date +%s) - start )) s, see $(WRAP_LOG)"
	@grep -m1 'wrap probe: generation' $(WRAP_LOG) || { echo "wrap-fault: no generation bound broken"; exit 1; }
	@grep -m1 'result beat [0-9]* (block' $(WRAP_LOG) || { echo "wrap-fault: no wrong result"; exit 1; }
	@block=$$(sed -n 's/.*result beat [0-9]* (block \([0-9]*\)).*/\1/p' $(WRAP_LOG) | head -1); \
	grep "^wrap state: block $$block " $(WRAP_LOG)
	@grep -q '^wrap probe: [1-9][0-9]* row-start rule violations' $(WRAP_LOG) \
	    || { echo "wrap-fault: the probe saw the row-start rule kept"; exit 1; }
	@grep -h '^wrap probe:' $(WRAP_LOG)

# The RTL must pass with the bound and the row-start rule kept in every
# cycle and no word dropped, and the case must have sent row-start words
# both past an entry of their own generation and into a wait. A second run
# starts with a slow first block, which reaches the rule before the write
# engine has started anything. A third run sends the stress pictures within
# the feedback rules and must fill the queue without a drop.
wrap-probe: $(call wrap_files,$(WRAP_PROBE_RTL)) $(WRAP_BENCH) $(WRAP_CASE) $(WRAP_FIRST_CASE) $(WRAP_STRESS_CASE)
	$(call run_stage,wrap_probe,$(call wrap_run,$(call wrap_files,$(WRAP_PROBE_RTL))))
	@grep -h '^wrap probe:' $(BUILD)/logs/wrap_probe.log
	@grep -q '^BENCH PASS' $(BUILD)/logs/wrap_probe.log
	@grep -q '^wrap probe: 0 violations in [0-9]* cycles, 0 feedback words dropped' $(BUILD)/logs/wrap_probe.log
	@grep -q '^wrap probe: 0 row-start rule violations in [1-9][0-9]* cycles' $(BUILD)/logs/wrap_probe.log
	@grep -Eq '^wrap probe: .* waited [1-9][0-9]* cycles, .* current generation [1-9]' $(BUILD)/logs/wrap_probe.log \
	    || { echo "wrap-probe: the case reached only one side of the row-start rule"; exit 1; }
	$(call run_stage,wrap_probe_first,$(call SIMULATOR,ibc_rate_tb,$(SIMULATOR_TIMESCALE) $(WRAP_BENCH) \
	    $(call wrap_files,$(WRAP_PROBE_RTL)) +test=narrow_first))
	@grep -h '^wrap probe:' $(BUILD)/logs/wrap_probe_first.log
	@grep -q '^BENCH PASS' $(BUILD)/logs/wrap_probe_first.log
	@grep -q '^wrap probe: 0 violations in [0-9]* cycles, 0 feedback words dropped' $(BUILD)/logs/wrap_probe_first.log
	@grep -q '^wrap probe: 0 row-start rule violations in [1-9][0-9]* cycles' $(BUILD)/logs/wrap_probe_first.log
	$(call run_stage,wrap_probe_stress,$(call SIMULATOR,ibc_rate_tb,$(SIMULATOR_TIMESCALE) $(WRAP_BENCH) \
	    $(call wrap_files,$(WRAP_PROBE_RTL)) $(WRAP_STRESS_ARGS)))
	@grep -h '^wrap probe: largest\|^pace monitor: [0-9]' $(BUILD)/logs/wrap_probe_stress.log
	@grep -q '^BENCH PASS' $(BUILD)/logs/wrap_probe_stress.log
	@grep -q '^wrap probe: 0 violations in [0-9]* cycles, 0 feedback words dropped' $(BUILD)/logs/wrap_probe_stress.log
	@grep -q '^wrap probe: largest queue depth 16 words' $(BUILD)/logs/wrap_probe_stress.log \
	    || { echo "wrap-probe: the stress run did not fill the feedback queue"; exit 1; }
