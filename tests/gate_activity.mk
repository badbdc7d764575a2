# ----------------------------------------------------------------------------
# gate_activity.mk : SRAM clock pin activity runs of the workload
# ----------------------------------------------------------------------------

.PHONY: gate-activity gate-activity-ungated gate-activity-fault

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
# Release 1.3 RTL
# ============================================================================

# Every pin sees every edge here, so the edges without an access are those
# that the gates remove, and the accesses give each port's duty.
gate-activity-ungated: $(STALL_RTL_FILES) $(GATE_BENCH) $(GATE_CASE)
	$(call run_stage,gate_activity_ungated,$(call gate_run,$(STALL_RTL_FILES),+ungated))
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

# The run must fail, with no pass line, because the probe found an edge
# without an access on that pin and on no other.
gate-activity-fault: $(GATE_FAULT_FILES) $(GATE_BENCH) $(GATE_CASE)
	@mkdir -p $(BUILD)/logs
	@start=$$(date +%s); status=0; \
	$(call gate_run,$(GATE_FAULT_FILES)) > $(GATE_FAULT_LOG) 2>&1 || status=$$?; \
	echo "gate_activity_fault: exit status $$status, $$(( $$(date +%s) - start )) s, see $(GATE_FAULT_LOG)"; \
	[ $$status -ne 0 ] || { echo "gate-activity-fault: the run passed"; exit 1; }
	@! grep -q '^BENCH PASS' $(GATE_FAULT_LOG) || { echo "gate-activity-fault: the testbench's pass line is there"; exit 1; }
	@grep -m1 'gate activity: $(GATE_FAULT_PIN): clock edge [0-9]*: edge without an access' $(GATE_FAULT_LOG) \
	    || { echo "gate-activity-fault: the probe did not stop the run on $(GATE_FAULT_PIN)"; exit 1; }
	@! grep 'gate activity: [^:]*: clock edge' $(GATE_FAULT_LOG) | grep -v 'gate activity: $(GATE_FAULT_PIN):' \
	    || { echo "gate-activity-fault: the probe faulted another pin"; exit 1; }
	$(call gate_pin_count,$(GATE_FAULT_LOG))
	@$(call gate_pin_lines,$(GATE_FAULT_LOG)) | awk -F'|' -v pin='$(GATE_FAULT_PIN)' \
	    '($$1 == pin) != ($$5 > 0) { print "gate-activity-fault: " $$1 ": " $$5 " edges without an access"; failed = 1 } \
	    END { exit failed }'
	@grep -h '^gate activity:' $(GATE_FAULT_LOG)
