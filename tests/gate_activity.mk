# ----------------------------------------------------------------------------
# gate_activity.mk : SRAM clock pin activity runs of the workload
# ----------------------------------------------------------------------------

.PHONY: gate-activity gate-activity-ungated gate-activity-fault gate-activity-mutant

GATE_BENCH       := tb/ibc_rate_tb.sv tests/gate_activity_probe.sv $(wildcard sim/*.v)
GATE_CASE        := $(foreach suffix,len ing fb exp,tests/cases/workload.$(suffix).hex)
GATE_PINS        := 10
GATE_LOG         := $(BUILD)/logs/gate_activity.log
GATE_UNGATED_LOG := $(BUILD)/logs/gate_activity_ungated.log
GATE_FAULT_LOG   := $(BUILD)/logs/gate_activity_fault.log

gate_run = $(call SIMULATOR,ibc_rate_tb,$(SIMULATOR_TIMESCALE) $(GATE_BENCH) $(1) +test=workload $(2))

# Pin lines of a log as NAME|CYCLES|ACCESSES|EDGES|IDLE
gate_pin_lines = sed -nE 's/^gate activity: (.+): ([0-9]+) cycles, ([0-9]+) accesses \([0-9.]+%\), ([0-9]+) edges, ([0-9]+) edges without an access$$/\1|\2|\3|\4|\5/p' $(1)

# Every pin line must parse, and the log must hold one for each of the ten
# pins.
define gate_pin_count
	@count=$$(grep -c '^gate activity: .*: [0-9]* cycles,' $(1)); \
	parsed=$$($(call gate_pin_lines,$(1)) | wc -l); \
	names=$$($(call gate_pin_lines,$(1)) | cut -d'|' -f1 | sort -u | wc -l); \
	[ "$$count" -eq $(GATE_PINS) ] && [ "$$parsed" -eq $(GATE_PINS) ] && [ "$$names" -eq $(GATE_PINS) ] \
	    || { echo "gate-activity: $$count pin lines, $$parsed parsed, $$names pins in $(1), not $(GATE_PINS)"; exit 1; }
endef

# ============================================================================
# Gated RTL
# ============================================================================

# Every edge at a macro clock pin must come with an access at that edge. The
# probe ends the run at the first edge without one, so the testbench's
# verdict must be there as well.
gate-activity: $(GATED_RTL_FILES) $(GATE_BENCH) $(GATE_CASE)
	$(call run_stage,gate_activity,$(call gate_run,$(GATED_RTL_FILES)))
	@grep -q '^BENCH PASS' $(GATE_LOG) || { echo "gate-activity: the testbench did not pass"; exit 1; }
	$(call gate_pin_count,$(GATE_LOG))
	@$(call gate_pin_lines,$(GATE_LOG)) | awk -F'|' '$$2 == 0 || $$4 != $$3 || $$5 != 0 { \
	    print "gate-activity: " $$1 ": " $$4 " edges for " $$3 " accesses in " $$2 " cycles"; failed = 1 } END { exit failed }'
	@grep -q '^gate activity: $(GATE_PINS) pins of the gated RTL: .* 0 edges without an access, 0 accesses without an edge$$' $(GATE_LOG) \
	    || { echo "gate-activity: no clean summary line"; exit 1; }
	@grep -h '^gate activity:' $(GATE_LOG)

# ============================================================================
# Ungated RTL
# ============================================================================

# Every pin of rtl/ sees every edge, so the edges without an access are those
# that the gates remove, and the accesses give each port's duty.
gate-activity-ungated: $(BLOCK_RTL) $(GATE_BENCH) $(GATE_CASE)
	$(call run_stage,gate_activity_ungated,$(call gate_run,$(BLOCK_RTL),+ungated))
	@grep -q '^BENCH PASS' $(GATE_UNGATED_LOG) || { echo "gate-activity-ungated: the testbench did not pass"; exit 1; }
	$(call gate_pin_count,$(GATE_UNGATED_LOG))
	@$(call gate_pin_lines,$(GATE_UNGATED_LOG)) | awk -F'|' '$$2 == 0 || $$4 != $$2 || $$5 != $$2 - $$3 { \
	    print "gate-activity-ungated: " $$1 ": " $$4 " edges in " $$2 " cycles"; failed = 1 } END { exit failed }'
	@grep -h '^gate activity:' $(GATE_UNGATED_LOG)

# ============================================================================
# Gate held open
# ============================================================================

# The fault patch applies to a copy of the gated RTL and ties the test
# enable of one bank's gate high.
GATE_FAULT_PATCH := tests/faults/gate_held_open.patch
GATE_FAULT_PIN   := u_cand_buf.u_bank1
GATE_FAULT_DIR   := $(BUILD)/gate_fault
GATE_FAULT_FILES := $(patsubst $(GATED_DIR)/%,$(GATE_FAULT_DIR)/%,$(GATED_RTL_FILES))

$(GATE_FAULT_DIR)/inputs: $(GATED_RTL_FILES) $(GATE_FAULT_PATCH)

$(GATE_FAULT_DIR)/patched: $(GATE_FAULT_DIR)/inputs
	@rm -rf $(GATE_FAULT_DIR)/rtl && mkdir -p $(GATE_FAULT_DIR)/rtl
	@cp $(GATED_RTL_FILES) $(GATE_FAULT_DIR)/rtl/
	@patch -s -p1 -d $(GATE_FAULT_DIR) < $(GATE_FAULT_PATCH)
	@touch $@

$(GATE_FAULT_FILES): $(GATE_FAULT_DIR)/patched
	@test -f $@

# A faulted run must fail, with no pass line, because the probe found an edge
# without an access on the faulted pin and on no other. Words: the run's
# sources, the pin's name as the probe prints it, and the log.
define gate_fault_check
	@mkdir -p $(BUILD)/logs
	@start=$$(date +%s); status=0; \
	$(call gate_run,$(1)) > $(3) 2>&1 || status=$$?; \
	echo "$(notdir $(basename $(3))): exit status $$status, $$(( $$(date +%s) - start )) s, see $(3)"; \
	[ $$status -ne 0 ] || { echo "$@: the run passed"; exit 1; }
	@! grep -q '^BENCH PASS' $(3) || { echo "$@: the testbench's pass line is there"; exit 1; }
	@grep -m1 'gate activity: $(2): clock edge [0-9]*: edge without an access' $(3) \
	    || { echo "$@: the probe did not stop the run on $(2)"; exit 1; }
	@! grep 'gate activity: [^:]*: clock edge' $(3) | grep -v 'gate activity: $(2):' \
	    || { echo "$@: the probe faulted another pin"; exit 1; }
	$(call gate_pin_count,$(3))
	@$(call gate_pin_lines,$(3)) | awk -F'|' -v pin='$(2)' \
	    '($$1 == pin) != ($$5 > 0) { print "$@: " $$1 ": " $$5 " edges without an access"; failed = 1 } \
	    END { exit failed }'
	@grep -h '^gate activity:' $(3)
endef

gate-activity-fault: $(GATE_FAULT_FILES) $(GATE_BENCH) $(GATE_CASE)
	$(call gate_fault_check,$(GATE_FAULT_FILES),$(GATE_FAULT_PIN),$(GATE_FAULT_LOG))

# The survivor of the sign-off mutation check that holds lane 2's read gate
# open, which the locked testbench cannot see, forced on the gated RTL.
GATE_MUTANT_FAULT := tests/faults/read_gate_held.sv
GATE_MUTANT_LOG   := $(BUILD)/logs/gate_activity_mutant.log

gate-activity-mutant: $(GATED_RTL_FILES) $(GATE_BENCH) $(GATE_CASE) $(GATE_MUTANT_FAULT)
	$(call gate_fault_check,$(GATED_RTL_FILES) $(GATE_MUTANT_FAULT),u_lane_2.u_map read,$(GATE_MUTANT_LOG))
