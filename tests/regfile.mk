# ----------------------------------------------------------------------------
# regfile.mk : RTL runs of the register-file derivative
# ----------------------------------------------------------------------------

.PHONY: rf-compare rf-slice-fault rf-gate-activity rf-gate-activity-fault

REGFILE_CHECK_DIR := $(BUILD)/regfile_check
REGFILE_BENCH     := tb/ibc_rate_tb.sv $(wildcard sim/*.v)
REGFILE_CASE      := $(foreach suffix,len ing fb exp,tests/cases/workload.$(suffix).hex)

regfile_run = $(call SIMULATOR,ibc_rate_tb,$(SIMULATOR_TIMESCALE) $(REGFILE_BENCH) $(1) $(2))

# The first error of a failed run, or its last lines
first_error = { grep -m1 -iE 'error|fatal' $(1) || tail -3 $(1); }

# A copy of the derivative's RTL in FOLDER/rtl, for a fault patch
regfile_copy = $(patsubst $(REGFILE_DIR)/%,$(1)/%,$(REGFILE_RTL_FILES))

# ============================================================================
# Ports against the low-power build
# ============================================================================

# Every run of the derivative's testbench list and the narrow-picture and
# stall cases, on the low-power build's RTL and on the derivative's. A probe
# folds every port into a digest at every clock edge, so equal digests mean
# the same ports in every cycle. The figures and the digest of each run must
# be equal, and both runs must pass.
COMPARE_DESIGN        := design_rf.json
COMPARE_EXTRA_RUNS    := +test=narrow +test=stall
COMPARE_REFERENCE_RTL ?= $(GATED_RTL_FILES)
COMPARE_RTL           ?= $(REGFILE_RTL_FILES)
COMPARE_PROBE         := tests/port_digest_probe.sv
COMPARE_LOGS          := $(REGFILE_CHECK_DIR)/compare

# Plusargs of each run, a line each, the locked list first
compare_run_list = python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
    assert len(runs) == 12, "%d runs in the testbench list, not 12" % len(runs); \
    print("\n".join(dict.fromkeys(runs + sys.argv[2:])))' $(COMPARE_DESIGN) $(COMPARE_EXTRA_RUNS)

# Lines that must match between the two runs
compare_lines = grep -E '^(FIGURE |port digest: )' $(1)

rf-compare: $(COMPARE_REFERENCE_RTL) $(COMPARE_RTL) $(COMPARE_PROBE) $(REGFILE_BENCH) $(COMPARE_DESIGN)
	@rm -rf $(COMPARE_LOGS) && mkdir -p $(COMPARE_LOGS)/lp $(COMPARE_LOGS)/rf
	@runs=$$($(compare_run_list)) || { echo "rf-compare: no run list from $(COMPARE_DESIGN)"; exit 1; }; \
	status=0; count=0; same=0; \
	printf '%-80s %-6s %s\n' "rf_compare: run" "result" "figures of both builds"; \
	while read -r args; do \
	    count=$$((count + 1)); \
	    name=$$(echo "$$args" | tr -d '+' | tr ' =' ',-'); \
	    reference=$(COMPARE_LOGS)/lp/$$name.log; \
	    derivative=$(COMPARE_LOGS)/rf/$$name.log; \
	    reference_status=0; derivative_status=0; \
	    $(call regfile_run,$(COMPARE_PROBE) $(COMPARE_REFERENCE_RTL),$$args) > $$reference 2>&1 || reference_status=$$?; \
	    $(call regfile_run,$(COMPARE_PROBE) $(COMPARE_RTL),$$args) > $$derivative 2>&1 || derivative_status=$$?; \
	    result=""; failed_logs=""; \
	    for build in lp rf; do \
	        log=$(COMPARE_LOGS)/$$build/$$name.log; \
	        [ $$build = lp ] && run_status=$$reference_status || run_status=$$derivative_status; \
	        before="$$result"; \
	        [ $$run_status -eq 0 ] || result="$$result $$build:status-$$run_status"; \
	        [ "$$(grep -c '^BENCH PASS$$' $$log)" -eq 1 ] || result="$$result $$build:no-pass"; \
	        [ "$$(grep -c '^FIGURE cycles [0-9]*$$' $$log)" -eq 1 ] || result="$$result $$build:no-cycles"; \
	        [ "$$(grep -c '^port digest: [0-9]* edges, .*, [0-9a-f]\{16\}$$' $$log)" -eq 1 ] || result="$$result $$build:no-digest"; \
	        [ "$$result" = "$$before" ] || failed_logs="$$failed_logs $$log"; \
	    done; \
	    cmp -s <($(call compare_lines,$$reference)) <($(call compare_lines,$$derivative)) || result="$$result differ"; \
	    if [ -z "$$result" ]; then same=$$((same + 1)); verdict=same; else status=1; verdict=FAIL; fi; \
	    printf '%-80s %-6s %s\n' "rf_compare: $$args" "$$verdict" \
	        "$$($(call compare_lines,$$derivative) | sed 's/^FIGURE //; s/^port digest: .*, /digest /' | paste -sd ' ')"; \
	    [ -z "$$result" ] || { \
	        echo "    $$result"; \
	        for log in $$failed_logs; do $(call first_error,$$log) | sed 's/^/    /'; done; \
	        echo "    lp: $$($(call compare_lines,$$reference) | paste -sd ' ')"; \
	        echo "    rf: $$($(call compare_lines,$$derivative) | paste -sd ' ')"; }; \
	done <<< "$$runs"; \
	echo "rf_compare: $$same of $$count runs the same at every port in every cycle, logs in $(COMPARE_LOGS)"; \
	[ $$count -ge 12 ] || { echo "rf-compare: only $$count runs were read from the list"; status=1; }; \
	exit $$status

# ============================================================================
# Slice read and written in one cycle
# ============================================================================

# The fault patch enables the slices' read ports in write cycles too. The
# wrapper's assertion must report it in both banks and so fail the run,
# although the testbench itself passes, since the extra reads change no port.
SLICE_FAULT_PATCH := tests/faults/slice_read_write.patch
SLICE_FAULT_DIR   := $(BUILD)/regfile_slice_fault
SLICE_FAULT_FILES := $(call regfile_copy,$(SLICE_FAULT_DIR))
SLICE_FAULT_LOG   := $(REGFILE_CHECK_DIR)/slice_fault.log
SLICE_FAULT_SAYS  := ibc_sram_sp_64x256: slice read and written in one cycle at

$(SLICE_FAULT_DIR)/inputs: $(REGFILE_RTL_FILES) $(SLICE_FAULT_PATCH)

$(SLICE_FAULT_DIR)/patched: $(SLICE_FAULT_DIR)/inputs
	@rm -rf $(SLICE_FAULT_DIR)/rtl && mkdir -p $(SLICE_FAULT_DIR)/rtl
	@cp $(REGFILE_RTL_FILES) $(SLICE_FAULT_DIR)/rtl/
	@patch -s -p1 -d $(SLICE_FAULT_DIR) < $(SLICE_FAULT_PATCH)
	@touch $@

$(SLICE_FAULT_FILES): $(SLICE_FAULT_DIR)/patched
	@test -f $@

rf-slice-fault: $(SLICE_FAULT_FILES) $(REGFILE_BENCH) $(REGFILE_CASE)
	@mkdir -p $(REGFILE_CHECK_DIR)
	@start=$$(date +%s); status=0; \
	$(call regfile_run,$(SLICE_FAULT_FILES),+test=workload) > $(SLICE_FAULT_LOG) 2>&1 || status=$$?; \
	echo "slice_fault: exit status $$status, $$(( $$(date +%s) - start )) s, see $(SLICE_FAULT_LOG)"; \
	[ $$status -ne 0 ] || { echo "rf-slice-fault: the run passed"; exit 1; }
	@grep -m1 '$(SLICE_FAULT_SAYS)' $(SLICE_FAULT_LOG) || { echo "rf-slice-fault: no assertion message"; exit 1; }
	@for bank in u_bank0 u_bank1; do \
	    grep -q "$(SLICE_FAULT_SAYS) .*\.u_cand_buf\.$$bank\$$" $(SLICE_FAULT_LOG) \
	        || { echo "rf-slice-fault: no assertion message from $$bank"; exit 1; }; \
	done
	@echo "slice_fault: $$(grep -c '$(SLICE_FAULT_SAYS)' $(SLICE_FAULT_LOG)) assertion messages"

# ============================================================================
# Gated pins in the workload
# ============================================================================

# Each of the 16 slice clock pins and the 8 map clock pins must have an edge
# in every cycle with an access and in no other. The probe ends the run at
# the first edge without an access, so the testbench's verdict must be there.
SLICE_GATE_BENCH := tests/regfile_activity_probe.sv
SLICE_GATE_RTL   ?= $(REGFILE_RTL_FILES)
SLICE_GATE_PINS  := 24
SLICE_GATE_LOG   := $(REGFILE_CHECK_DIR)/gate_activity.log

# Pin lines of a log as NAME|CYCLES|ACCESSES|EDGES|IDLE
slice_gate_lines = sed -nE 's/^gate activity: (.+): ([0-9]+) cycles, ([0-9]+) accesses \([0-9.]+%\), ([0-9]+) edges, ([0-9]+) edges without an access$$/\1|\2|\3|\4|\5/p' $(1)

# Every pin line must parse, once for each pin, and the names must be the 16
# slice pins and the 8 map pins.
define slice_gate_count
	@count=$$(grep -c '^gate activity: .*: [0-9]* cycles,' $(1)); \
	parsed=$$($(call slice_gate_lines,$(1)) | wc -l); \
	names=$$($(call slice_gate_lines,$(1)) | cut -d'|' -f1 | sort -u | wc -l); \
	slices=$$($(call slice_gate_lines,$(1)) | cut -d'|' -f1 | grep -cE '^u_cand_buf\.u_bank[01] slice[0-3] (read|write)$$'); \
	maps=$$($(call slice_gate_lines,$(1)) | cut -d'|' -f1 | grep -cE '^u_lane_[0-3]\.u_map (read|write)$$'); \
	[ "$$count" -eq $(SLICE_GATE_PINS) ] && [ "$$parsed" -eq $(SLICE_GATE_PINS) ] && [ "$$names" -eq $(SLICE_GATE_PINS) ] \
	    && [ "$$slices" -eq 16 ] && [ "$$maps" -eq 8 ] \
	    || { echo "$@: $$count pin lines, $$parsed parsed, $$names pins ($$slices slice, $$maps map) in $(1), not $(SLICE_GATE_PINS)"; exit 1; }
endef

rf-gate-activity: $(SLICE_GATE_RTL) $(SLICE_GATE_BENCH) $(REGFILE_BENCH) $(REGFILE_CASE)
	@mkdir -p $(REGFILE_CHECK_DIR)
	@start=$$(date +%s); status=0; \
	$(call regfile_run,$(SLICE_GATE_BENCH) $(SLICE_GATE_RTL),+test=workload) > $(SLICE_GATE_LOG) 2>&1 || status=$$?; \
	echo "gate_activity: exit status $$status, $$(( $$(date +%s) - start )) s, see $(SLICE_GATE_LOG)"; \
	[ $$status -eq 0 ] || { $(call first_error,$(SLICE_GATE_LOG)); echo "$@: the run failed"; exit 1; }
	@grep -q '^BENCH PASS' $(SLICE_GATE_LOG) || { echo "$@: the testbench did not pass"; exit 1; }
	$(call slice_gate_count,$(SLICE_GATE_LOG))
	@$(call slice_gate_lines,$(SLICE_GATE_LOG)) | awk -F'|' '$$2 == 0 || $$3 == 0 || $$4 != $$3 || $$5 != 0 { \
	    print "$@: " $$1 ": " $$4 " edges for " $$3 " accesses in " $$2 " cycles"; failed = 1 } END { exit failed }'
	@$(call slice_gate_lines,$(SLICE_GATE_LOG)) | grep ' slice' | sed -E 's/^([^ ]+) slice[0-3] /\1 /' | sort -u | \
	    awk -F'|' '{ pin = $$1; if (pin in seen) { print "$@: the slices of " pin " differ in accesses"; failed = 1 } seen[pin] = 1 } \
	    END { exit failed }'
	@grep -q '^gate activity: $(SLICE_GATE_PINS) pins of the register-file RTL: .* 0 edges without an access, 0 accesses without an edge$$' \
	    $(SLICE_GATE_LOG) || { echo "$@: no clean summary line"; exit 1; }
	@grep -h '^gate activity:' $(SLICE_GATE_LOG)

# ============================================================================
# Slice gate held open
# ============================================================================

# The fault patch ties high the test enable of one slice gate, in bank 1
# alone. The run must stop on an edge without an access at that pin and at
# no other, with no pass line.
SLICE_GATE_FAULT_PATCH := tests/faults/slice_gate_held_open.patch
SLICE_GATE_FAULT_PIN   := u_cand_buf.u_bank1 slice2 read
SLICE_GATE_FAULT_DIR   := $(BUILD)/regfile_gate_fault
SLICE_GATE_FAULT_FILES := $(call regfile_copy,$(SLICE_GATE_FAULT_DIR))
SLICE_GATE_FAULT_LOG   := $(REGFILE_CHECK_DIR)/gate_activity_fault.log

$(SLICE_GATE_FAULT_DIR)/inputs: $(REGFILE_RTL_FILES) $(SLICE_GATE_FAULT_PATCH)

$(SLICE_GATE_FAULT_DIR)/patched: $(SLICE_GATE_FAULT_DIR)/inputs
	@rm -rf $(SLICE_GATE_FAULT_DIR)/rtl && mkdir -p $(SLICE_GATE_FAULT_DIR)/rtl
	@cp $(REGFILE_RTL_FILES) $(SLICE_GATE_FAULT_DIR)/rtl/
	@patch -s -p1 -d $(SLICE_GATE_FAULT_DIR) < $(SLICE_GATE_FAULT_PATCH)
	@touch $@

$(SLICE_GATE_FAULT_FILES): $(SLICE_GATE_FAULT_DIR)/patched
	@test -f $@

rf-gate-activity-fault: $(SLICE_GATE_FAULT_FILES) $(SLICE_GATE_BENCH) $(REGFILE_BENCH) $(REGFILE_CASE)
	@mkdir -p $(REGFILE_CHECK_DIR)
	@start=$$(date +%s); status=0; \
	$(call regfile_run,$(SLICE_GATE_BENCH) $(SLICE_GATE_FAULT_FILES),+test=workload) > $(SLICE_GATE_FAULT_LOG) 2>&1 || status=$$?; \
	echo "gate_activity_fault: exit status $$status, $$(( $$(date +%s) - start )) s, see $(SLICE_GATE_FAULT_LOG)"; \
	[ $$status -ne 0 ] || { echo "$@: the run passed"; exit 1; }
	@! grep -q '^BENCH PASS' $(SLICE_GATE_FAULT_LOG) || { echo "$@: the testbench's pass line is there"; exit 1; }
	@grep -m1 'gate activity: $(SLICE_GATE_FAULT_PIN): clock edge [0-9]*: edge without an access' $(SLICE_GATE_FAULT_LOG) \
	    || { echo "$@: the probe did not stop the run on $(SLICE_GATE_FAULT_PIN)"; exit 1; }
	@! grep 'gate activity: [^:]*: clock edge' $(SLICE_GATE_FAULT_LOG) | grep -v 'gate activity: $(SLICE_GATE_FAULT_PIN):' \
	    || { echo "$@: the probe faulted another pin"; exit 1; }
	$(call slice_gate_count,$(SLICE_GATE_FAULT_LOG))
	@$(call slice_gate_lines,$(SLICE_GATE_FAULT_LOG)) | awk -F'|' -v pin='$(SLICE_GATE_FAULT_PIN)' \
	    '($$1 == pin) != ($$5 > 0) { print "$@: " $$1 ": " $$5 " edges without an access"; failed = 1 } \
	    END { exit failed }'
	@grep -h '^gate activity:' $(SLICE_GATE_FAULT_LOG)
