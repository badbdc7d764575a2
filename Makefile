# ----------------------------------------------------------------------------
# Makefile : build targets of the ibc_rate block
# ----------------------------------------------------------------------------

SHELL := bash
include tools/tools.mk

# ============================================================================
# Physical flow
# ============================================================================

DESIGN_JSON ?= design.json
BUILD       ?= build
THREADS     := 4

design_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN_JSON) $(1))
TOP         := $(call design_field,top)
RTL_FILES   := $(call design_field,files)
NETLIST     := $(BUILD)/synth/$(TOP).v
FLOORPLAN   := $(BUILD)/floorplan/$(TOP).odb
PLACED      := $(BUILD)/place/$(TOP).odb
SDC_FILES   := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/views.tcl flow/setup.tcl $(SDC_FILES)

export FLOW_HOME    ?= /opt/orfs/flow
export FLOW_THREADS := $(THREADS)
export FLOW_TOP     := $(TOP)
export FLOW_NETLIST := $(NETLIST)
export FLOW_RESULTS := $(BUILD)

.PHONY: synth floorplan place ci-flow FORCE

synth:     $(NETLIST)
floorplan: $(FLOORPLAN)
place:     $(PLACED)

ci-flow: $(PLACED)
	$(call run_stage,check,$(LAYOUT) flow/check.tcl)

# A stage is redone when the content of its inputs changes, not their dates.
# Each stage keeps a digest of its inputs and settings, which is rewritten
# only when it differs.
$(BUILD)/%/inputs: FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOP) $(THREADS)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth/inputs:     $(RTL_FILES) tools/synth.tcl flow/views.tcl $(SDC_FILES)
$(BUILD)/floorplan/inputs: $(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl
$(BUILD)/place/inputs:     $(FLOORPLAN) $(FLOW_COMMON) flow/place.tcl flow/scan.tcl

# Runs one stage with its log in $(BUILD)/logs, and prints its time.
define run_stage
	@mkdir -p $(BUILD)/logs
	@start=$$(date +%s); \
	if $(2) > $(BUILD)/logs/$(1).log 2>&1; then \
	    echo "$(1): $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -20 $(BUILD)/logs/$(1).log; echo "$(1): failed, see $(BUILD)/logs/$(1).log"; exit 1; \
	fi
endef

$(NETLIST): $(BUILD)/synth/inputs
	$(call run_stage,synth,$(SYNTHESIS) $(BUILD)/synth $(TOP) $(THREADS) $(RTL_FILES))

$(FLOORPLAN): $(BUILD)/floorplan/inputs
	$(call run_stage,floorplan,$(LAYOUT) flow/floorplan.tcl)

$(PLACED): $(BUILD)/place/inputs
	$(call run_stage,place,$(LAYOUT) flow/place.tcl)
