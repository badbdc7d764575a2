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
THREADS     := 8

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

.PHONY: synth floorplan place ci-flow eqcheck early FORCE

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

# ============================================================================
# Checks of the placed block
# ============================================================================

LIBERTY_SS   = $(shell echo 'source flow/views.tcl; puts [liberty_files SS]' | tclsh)
EQUIV_DIR    = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/eqcheck
SIGNOFF_TOML ?= signoff/$(TOP).toml

# The placed and stitched netlist against the RTL, in the functional mode.
eqcheck: $(PLACED)
	$(call run_stage,eqcheck_netlist,FLOW_DATABASE=$(PLACED) FLOW_REMOVE_PORTS='scan_out*' \
	    FLOW_NETLIST_OUT=$(BUILD)/place/$(TOP)_noscan.v $(LAYOUT) flow/netlist.tcl)
	$(call run_stage,eqcheck,EQUIV_LIBERTY='$(LIBERTY_SS)' $(EQUIVALENCE) $(EQUIV_DIR) $(TOP) \
	    $(BUILD)/place/$(TOP)_noscan.v $(BUILD)/synth/stages $(THREADS) $(RTL_FILES))

# Constraints and taps of the placed block, before routing.
early: $(PLACED)
	signoff run $(SIGNOFF_TOML) --early $(BUILD)/place/$(TOP).def --out $(BUILD)/signoff_early

# ============================================================================
# Own sign-off checks
# ============================================================================

.PHONY: scan-shift reset-x

DFT_DIR      := $(BUILD)/dft
DFT_NETLIST  := $(DFT_DIR)/$(TOP).v
MACROS       := $(call design_field,macros)
MACRO_MODELS := $(foreach macro,$(MACROS),sim/$(macro).v)
CELL_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELLS    := $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v) $(CELL_MODELS)/empty.v
NETLIST_SIM  := $(DFT_NETLIST) $(MACRO_MODELS) $(KIT_CELLS) $(DFT_DIR)/cells_L.v $(DFT_DIR)/cells_SL.v

# Counts of the stitched netlist, read once it is written
count_cells  = $(shell grep -c $(foreach prefix,$(1),-e '^\s*$(prefix)\S*\s') $(DFT_NETLIST))
FLOP_COUNT   = $(call count_cells,SDF DFF)
GATE_COUNT   = $(call count_cells,ICG)
MACRO_COUNT  = $(call count_cells,$(MACROS))

# The placed database with its scan outputs, as the chains leave them.
$(DFT_NETLIST): $(PLACED)
	$(call run_stage,dft_netlist,FLOW_DATABASE=$(PLACED) FLOW_NETLIST_OUT=$@ $(LAYOUT) flow/netlist.tcl)

# The kit models its RVT cells alone. The other flavors have the same
# functions, so their models are derived by renaming.
$(DFT_DIR)/cells_%.v: $(KIT_CELLS)
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# Every chain shifted at the 4 ns shift period.
scan-shift: $(NETLIST_SIM) tests/scan_shift_tb.sv
	$(call run_stage,scan_shift,$(call SIMULATOR,scan_shift_tb,$(SIMULATOR_NETLIST) \
	    tests/scan_shift_tb.sv $(NETLIST_SIM) +flops=$(FLOP_COUNT)))
	@grep -h 'scan shift:' $(BUILD)/logs/scan_shift.log

# Control outputs after a reset from unknown state, in the RTL and the netlist.
reset-x: $(NETLIST_SIM) tests/reset_x_tb.sv tests/reset_x_probe.sv
	$(call run_stage,reset_x_rtl,$(call SIMULATOR,reset_x_tb,tests/reset_x_tb.sv tests/reset_x_probe.sv \
	    $(RTL_FILES) $(wildcard sim/*.v)))
	@grep -h 'reset X:' $(BUILD)/logs/reset_x_rtl.log
	$(call run_stage,reset_x_netlist,$(call SIMULATOR,reset_x_tb,$(SIMULATOR_NETLIST) \
	    tests/reset_x_tb.sv tests/reset_x_probe.sv $(NETLIST_SIM) \
	    +macros=$(MACRO_COUNT) +gates=$(GATE_COUNT)))
	@grep -h 'reset X:' $(BUILD)/logs/reset_x_netlist.log

# ============================================================================
# Checks of every landing
# ============================================================================

.PHONY: test

test:
	bash tests/ci_steps.sh
