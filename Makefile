# ----------------------------------------------------------------------------
# Makefile : build targets of the ibc_rate block
# ----------------------------------------------------------------------------

SHELL := bash
include tools/tools.mk

# ============================================================================
# Physical flow
# ============================================================================

BUILD       ?= build
THREADS     := 8

# GRADE=fast builds the 1.2 GHz speed grade from its own design description
# and constraints, in a build folder of its own (make fast-TARGET).
GRADE ?=
# GRADE=lp builds the low-power build of the 1.06 GHz block, whose RTL has
# the SRAM clock gates of release 1.6, in the slot of release 1.0
# (make lp-TARGET).
# GRADE=rf builds the derivative with register-file banks of release 1.7,
# whose RTL has the register-file bank patch, with an outline of its own and
# its pins on release 1.0's edges in the order of the 1.06 GHz block's
# floorplan along each edge (make rf-TARGET).
# GRADE=compact builds the compact derivative for the smaller slot, with the
# constraints of the 1.06 GHz block and a floorplan of its own whose pins
# follow the order of the 1.06 GHz block's floorplan (make compact-TARGET).
FLOORPLAN_SCRIPT := flow/floorplan.tcl
FLOW_SETTINGS    :=
ifeq ($(GRADE),fast)
DESIGN_JSON  := design_fast.json
CONSTRAINTS  := constraints/ibc_rate_fast
SIGNOFF_TOML := signoff/ibc_rate_fast.toml
else ifeq ($(GRADE),compact)
DESIGN_JSON      := design_compact.json
CONSTRAINTS      := constraints/ibc_rate
SIGNOFF_TOML     := signoff/ibc_rate_compact.toml
FLOORPLAN_SCRIPT := flow/floorplan_compact.tcl
FLOW_SETTINGS    := FLOW_PLACE_DENSITY=0.72 FLOW_TRUNK_START=bank_corner
else ifeq ($(GRADE),lp)
DESIGN_JSON   := design_lp.json
CONSTRAINTS   := constraints/ibc_rate
SIGNOFF_TOML  := signoff/ibc_rate_lp.toml
FLOW_SETTINGS := FLOW_ECO_KEEP_SCAN_ENABLE=1
else ifeq ($(GRADE),rf)
DESIGN_JSON      := design_rf.json
CONSTRAINTS      := constraints/ibc_rate
SIGNOFF_TOML     := signoff/ibc_rate_rf.toml
FLOORPLAN_SCRIPT := flow/floorplan_rf.tcl
FLOW_SETTINGS    := FLOW_ECO_KEEP_SCAN_ENABLE=1 FLOW_REGFILE_BANKS=1
SLOT_FILE        := signoff/rf_slot.json
# The views of the banks' register files, for the recipes that read the
# views outside a stage
export FLOW_REGFILE_BANKS := 1
else
DESIGN_JSON ?= design.json
CONSTRAINTS := constraints/ibc_rate
endif

design_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN_JSON) $(1))
TOP         := $(call design_field,top)
RTL_FILES   := $(call design_field,files)
NETLIST     := $(BUILD)/synth/$(TOP).v
FLOORPLAN   := $(BUILD)/floorplan/$(TOP).odb
PLACED      := $(BUILD)/place/$(TOP).odb
CLOCKED     := $(BUILD)/cts/$(TOP).odb
ROUTED      := $(BUILD)/route/$(TOP).odb
FINAL       := $(BUILD)/final/$(TOP).odb
FINAL_DEF   := $(BUILD)/final/$(TOP).def
FINAL_GDS   := $(BUILD)/final/$(TOP).gds
PICTURE     := $(BUILD)/final/layout.png
SDC_FILES   := constraints/ibc_rate_common.sdc $(CONSTRAINTS)_func.sdc $(CONSTRAINTS)_shift.sdc
FLOW_COMMON := flow/views.tcl flow/setup.tcl $(SDC_FILES)

export FLOW_HOME    ?= /opt/orfs/flow
export FLOW_THREADS := $(THREADS)
export FLOW_TOP     := $(TOP)
export FLOW_NETLIST := $(NETLIST)
export FLOW_RESULTS := $(BUILD)
export FLOW_CONSTRAINTS := $(CONSTRAINTS)

.PHONY: synth floorplan place cts route final gds picture ci-flow FORCE

synth:     $(NETLIST)
floorplan: $(FLOORPLAN)
place:     $(PLACED)
cts:       $(CLOCKED)
route:     $(ROUTED)
final:     $(FINAL)
gds:       $(FINAL_GDS)
picture:   $(PICTURE)

# With CHECK_ONLY=1 a check takes the database as it stands and redoes no
# stage of the flow for it, as in a copy of the project without the inputs
# of the stages.
flow_input = $(if $(CHECK_ONLY),,$(1))

ci-flow: $(call flow_input,$(PLACED))
	$(call run_stage,check,$(LAYOUT) flow/check.tcl)

# A stage is redone when the content of its inputs changes, not their dates.
# Each stage keeps a digest of its inputs and settings, which is rewritten
# only when it differs. The new digest goes to a file of this make's own, so
# that two builds that share a stage (CI runs two side by side) can check it
# at once.
%/inputs: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; \
	{ echo "$(TOP) $(THREADS)$(if $(FLOW_SETTINGS), $(FLOW_SETTINGS))"; sha256sum $(filter-out FORCE,$^); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(BUILD)/synth/inputs:     $(RTL_FILES) tools/synth.tcl flow/views.tcl $(SDC_FILES)
$(BUILD)/floorplan/inputs: $(NETLIST) $(FLOW_COMMON) $(FLOORPLAN_SCRIPT) flow/pdn.tcl flow/scan.tcl $(SLOT_DEF) $(ORDER_DEF)
$(BUILD)/place/inputs:     $(FLOORPLAN) $(FLOW_COMMON) flow/place.tcl flow/spares.tcl flow/scan.tcl
$(BUILD)/cts/inputs:       $(PLACED) $(FLOW_COMMON) flow/cts.tcl
$(BUILD)/route/inputs:     $(CLOCKED) $(FLOW_COMMON) flow/route.tcl
$(BUILD)/final/inputs:     $(ROUTED) $(FLOW_COMMON) flow/finish.tcl

# Runs one stage with its log in $(BUILD)/logs, and prints its time. The
# settings of a derivative's flow go to every stage.
define run_stage
	@mkdir -p $(BUILD)/logs
	@start=$$(date +%s); \
	if $(if $(FLOW_SETTINGS),env $(FLOW_SETTINGS)) $(2) > $(BUILD)/logs/$(1).log 2>&1; then \
	    echo "$(1): $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -20 $(BUILD)/logs/$(1).log; echo "$(1): failed, see $(BUILD)/logs/$(1).log"; exit 1; \
	fi
endef

$(NETLIST): $(BUILD)/synth/inputs
	$(call run_stage,synth,$(SYNTHESIS) $(BUILD)/synth $(TOP) $(THREADS) $(RTL_FILES))

$(FLOORPLAN): $(BUILD)/floorplan/inputs
	$(call run_stage,floorplan,$(if $(SLOT_DEF),FLOW_SLOT_DEF=$(SLOT_DEF)) $(if $(ORDER_DEF),FLOW_ORDER_DEF=$(ORDER_DEF)) \
	    $(LAYOUT) $(FLOORPLAN_SCRIPT))

$(PLACED): $(BUILD)/place/inputs
	$(call run_stage,place,$(LAYOUT) flow/place.tcl)

$(CLOCKED): $(BUILD)/cts/inputs
	$(call run_stage,cts,$(LAYOUT) flow/cts.tcl)

$(ROUTED): $(BUILD)/route/inputs
	$(call run_stage,route,$(LAYOUT) flow/route.tcl)

$(FINAL): $(BUILD)/final/inputs
	$(call run_stage,final,$(LAYOUT) flow/finish.tcl)

# ============================================================================
# Layout views
# ============================================================================

PLATFORM    := $(FLOW_HOME)/platforms/asap7
FLAVOR_TAGS := L SL R
LEF_FILES    = $(shell echo 'source flow/views.tcl; puts "$$tech_lef $$cell_lefs $$macro_lefs"' | tclsh)
CELL_GDS    := $(foreach tag,$(FLAVOR_TAGS),$(PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# The SRAM views of the kit have no layout, so the macros stay black boxes
# with the outline and pins of their LEF.
$(FINAL_GDS): $(FINAL) flow/gds.py
	$(call run_stage,gds,klayout -zz -rd def_file=$(FINAL_DEF) -rd out=$@ \
	    -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs='$(LEF_FILES)' -rd gds='$(CELL_GDS)' \
	    -rd black_boxes='fakeram* fakeregfile*' -r flow/gds.py)

$(PICTURE): $(FINAL) flow/picture.tcl
	$(call run_stage,picture,FLOW_PICTURE_DEF=$(FINAL_DEF) FLOW_PICTURE=$@ \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl)

# ============================================================================
# Checks
# ============================================================================

.PHONY: equivalence early check-clock-tree check-vt

LIBERTY_SS   = $(shell echo 'source flow/views.tcl; puts [liberty_files SS]' | tclsh)
EQUIV_DIR    = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/equivalence
SIGNOFF_TOML ?= signoff/$(TOP).toml

# The placed and stitched netlist against the RTL, in the functional mode.
equivalence: $(PLACED)
	$(call run_stage,equivalence_netlist,FLOW_DATABASE=$(PLACED) FLOW_REMOVE_PORTS='scan_out*' \
	    FLOW_NETLIST_OUT=$(BUILD)/place/$(TOP)_noscan.v $(LAYOUT) flow/netlist.tcl)
	$(call run_stage,equivalence,EQUIV_LIBERTY='$(LIBERTY_SS)' $(EQUIVALENCE) $(EQUIV_DIR) $(TOP) \
	    $(BUILD)/place/$(TOP)_noscan.v $(BUILD)/synth/stages $(THREADS) $(RTL_FILES))

# The netlists of the final database and the leakage recovery against the
# RTL, and the synthesized netlist itself.
equivalence-final equivalence-eco_leak: equivalence-%: $(call flow_input,$(BUILD)/%/$(TOP).odb)
	$(call run_stage,equivalence_$*_netlist,FLOW_DATABASE=$(BUILD)/$*/$(TOP).odb FLOW_REMOVE_PORTS='scan_out*' \
	    FLOW_NETLIST_OUT=$(BUILD)/$*/$(TOP)_noscan.v $(LAYOUT) flow/netlist.tcl)
	$(call run_stage,equivalence_$*,EQUIV_LIBERTY='$(LIBERTY_SS)' $(EQUIVALENCE) $(EQUIV_DIR)_$* $(TOP) \
	    $(BUILD)/$*/$(TOP)_noscan.v $(BUILD)/synth/stages $(THREADS) $(RTL_FILES))

equivalence-synth: $(call flow_input,$(NETLIST))
	$(call run_stage,equivalence_synth_netlist,FLOW_DATABASE=$(NETLIST) FLOW_REMOVE_PORTS='scan_out*' \
	    FLOW_NETLIST_OUT=$(BUILD)/synth/$(TOP)_noscan.v $(LAYOUT) flow/netlist.tcl)
	$(call run_stage,equivalence_synth,EQUIV_LIBERTY='$(LIBERTY_SS)' $(EQUIVALENCE) $(EQUIV_DIR)_synth $(TOP) \
	    $(BUILD)/synth/$(TOP)_noscan.v $(BUILD)/synth/stages $(THREADS) $(RTL_FILES))

# Constraints and taps of the placed block, before routing.
early: $(PLACED)
	signoff run $(SIGNOFF_TOML) --early $(BUILD)/place/$(TOP).def --out $(BUILD)/signoff_early

# Targets of the specification that sign-off does not measure, on the final
# database. The limits are passed to the scripts in the environment.
RVT_LEAST ?= 0

check-clock-tree: $(call flow_input,$(FINAL))
	$(call run_stage,clock_tree,FLOW_DATABASE=$(FINAL) INSERTION_MOST_PS=350 SKEW_MOST_PS=80 \
	    $(LAYOUT) signoff/checks/clock_tree.tcl)
	@grep -E '^clock_tree' $(BUILD)/logs/clock_tree.log

check-vt: $(call flow_input,$(FINAL))
	$(call run_stage,vt_share,FLOW_DATABASE=$(FINAL) SLVT_MOST_PCT=32 RVT_LEAST_PCT=$(RVT_LEAST) \
	    $(LAYOUT) signoff/checks/vt_share.tcl)
	@grep -E '^vt_share' $(BUILD)/logs/vt_share.log

# The layouts of this build against those of another build folder
# (REFERENCE_BUILD), as a release shows that earlier releases are unchanged:
# DEF and netlists byte for byte, GDS without the dates that the stream
# writer stamps.
REFERENCE_BUILD ?=
LAYOUT_FILES    := synth/$(TOP).v final/$(TOP).def final/$(TOP).v \
                   $(foreach stage,final eco_leak,$(stage)/$(TOP).gds) eco_leak/$(TOP).def \
                   fast/synth/$(TOP).v fast/final/$(TOP).def fast/final/$(TOP).v \
                   $(foreach stage,final eco_leak,fast/$(stage)/$(TOP).gds) fast/eco_leak/$(TOP).def

.PHONY: layout-same

layout-same:
	@test -n "$(REFERENCE_BUILD)" || { echo "layout_same: no REFERENCE_BUILD given"; exit 1; }
	python3 signoff/checks/layout_same.py $(REFERENCE_BUILD) $(BUILD) $(LAYOUT_FILES)

# ============================================================================
# Floorplan and scan targets of the placed block
# ============================================================================

.PHONY: floorplan-check

# A speed grade is held to the outline, pins and macros of its slot, and its
# utilization is only reported. The outline, pins, macros and utilization of
# the two derivatives are held by their slot checks (make compact-slot-check,
# make rf-slot-check).
floorplan-check: $(call flow_input,$(PLACED))
	$(call run_stage,floorplan_check,CHECK_DEF=$(BUILD)/place/$(TOP).def CHECK_START_DEF=$(BUILD)/floorplan/$(TOP).def \
	    $(if $(SLOT_DEF),CHECK_SLOT_DEF=$(SLOT_DEF)) \
	    $(if $(filter compact rf,$(GRADE)),CHECK_OUTLINE_BY_SLOT=1) $(if $(filter rf,$(GRADE)),CHECK_MACRO_COUNT=12) \
	    openroad -no_init -no_splash -exit signoff/checks/floorplan.tcl)
	@grep -h '^floorplan:' $(BUILD)/logs/floorplan_check.log

# ============================================================================
# Leakage recovery
# ============================================================================

.PHONY: eco-leak eco-leak-gds vt-share-eco check-clock-tree-eco

ECO_START   ?= $(BUILD)/final/$(TOP).odb
ECO_DIR     := $(BUILD)/eco_leak
ECO_DB      := $(ECO_DIR)/$(TOP).odb
ECO_GDS     := $(ECO_DIR)/$(TOP).gds
ECO_THREADS := 4

eco-leak:     $(ECO_DB)
eco-leak-gds: $(ECO_GDS)

$(ECO_DIR)/inputs: $(ECO_START) $(FLOW_COMMON) flow/eco_leak.tcl

$(ECO_DB): $(ECO_DIR)/inputs
	$(call run_stage,eco_leak,FLOW_THREADS=$(ECO_THREADS) FLOW_ECO_START=$(ECO_START) \
	    $(LAYOUT) flow/eco_leak.tcl)
	@cat $(ECO_DIR)/leakage.txt

# Only masters change, so the GDS is streamed again as the final one is.
ifneq ($(and $(wildcard flow/gds.py),$(CELL_GDS)),)
$(ECO_GDS): $(ECO_DB) flow/gds.py
	$(call run_stage,eco_leak_gds,klayout -zz -rd def_file=$(ECO_DIR)/$(TOP).def -rd out=$@ \
	    -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs='$(LEF_FILES)' -rd gds='$(CELL_GDS)' \
	    -rd black_boxes='fakeram* fakeregfile*' -r flow/gds.py)
else
$(ECO_GDS):
	@echo "eco-leak-gds: the flow has no GDS step (flow/gds.py and CELL_GDS) to stream with"; exit 1
endif

# Insertion delay and skew of the recovered database, the final one.
check-clock-tree-eco: $(call flow_input,$(ECO_DB))
	$(call run_stage,clock_tree_eco,FLOW_DATABASE=$(ECO_DB) INSERTION_MOST_PS=350 SKEW_MOST_PS=80 \
	    $(LAYOUT) signoff/checks/clock_tree.tcl)
	@grep -E '^clock_tree' $(BUILD)/logs/clock_tree_eco.log

# The Vt shares of the specification, which sign-off does not measure.
vt-share-eco: $(call flow_input,$(ECO_DB))
	$(call run_stage,vt_share_eco,FLOW_DATABASE=$(ECO_DB) SLVT_MOST_PCT=32 RVT_LEAST_PCT=30 \
	    $(LAYOUT) signoff/checks/vt_share.tcl)
	@grep -E '^vt_share' $(BUILD)/logs/vt_share_eco.log

# ============================================================================
# Patched RTL
# ============================================================================

# The generation-wrap and write-stall ECOs of releases 1.1 and 1.3 run at
# commit a1c74cd (release 1.7).

.PHONY: gated-rtl regfile-rtl

# The files of rtl/, whatever the grade
BLOCK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Release 1.6: the SRAM clock gates of the low-power build, a patch applied
# to a copy of rtl/. The design description of the low-power build
# (design_lp.json) names that copy, which also holds the wrapper of the gate
# that the patch adds.
GATED_PATCH     := eco/macro_clock_gate.patch
GATED_DIR       := $(BUILD)/gated
GATED_RTL_FILES := $(patsubst rtl/%,$(GATED_DIR)/rtl/%,$(BLOCK_RTL)) $(GATED_DIR)/rtl/ibc_macro_clock_gate.v

gated-rtl: $(GATED_RTL_FILES)

$(GATED_DIR)/inputs: $(BLOCK_RTL) $(GATED_PATCH)

$(GATED_DIR)/patched: $(GATED_DIR)/inputs
	@rm -rf $(GATED_DIR)/rtl && mkdir -p $(GATED_DIR)/rtl
	@cp $(BLOCK_RTL) $(GATED_DIR)/rtl/
	@patch -s -p1 -d $(GATED_DIR) < $(GATED_PATCH)
	@touch $@

$(GATED_RTL_FILES): $(GATED_DIR)/patched
	@test -f $@

# Release 1.7: the register-file banks of the derivative. Their patch applies
# after the SRAM clock gate patch, and the derivative's design description
# (design_rf.json) names that copy.
REGFILE_PATCH     := eco/regfile_banks.patch
REGFILE_DIR       := $(BUILD)/regfile
REGFILE_RTL_FILES := $(patsubst rtl/%,$(REGFILE_DIR)/rtl/%,$(BLOCK_RTL)) $(REGFILE_DIR)/rtl/ibc_macro_clock_gate.v

regfile-rtl: $(REGFILE_RTL_FILES)

$(REGFILE_DIR)/inputs: $(BLOCK_RTL) $(GATED_PATCH) $(REGFILE_PATCH)

$(REGFILE_DIR)/patched: $(REGFILE_DIR)/inputs
	@rm -rf $(REGFILE_DIR)/rtl && mkdir -p $(REGFILE_DIR)/rtl
	@cp $(BLOCK_RTL) $(REGFILE_DIR)/rtl/
	@patch -s -p1 -d $(REGFILE_DIR) < $(GATED_PATCH)
	@patch -s -p1 -d $(REGFILE_DIR) < $(REGFILE_PATCH)
	@touch $@

$(REGFILE_RTL_FILES): $(REGFILE_DIR)/patched
	@test -f $@

# Copies of rtl/ with a planted fault of tests/faults, for the runs that
# must see a probe fail. A hunk that does not apply exactly, with no fuzz,
# fails the copy, since a fault shown on some other RTL would prove nothing.
# Words: the copy's folder and the patch
define fault_copy
	@rm -rf $(1)/rtl $(1)/patched && mkdir -p $(1)/rtl
	@cp $(BLOCK_RTL) $(1)/rtl/
	@patch -f -F0 -s -p1 --no-backup-if-mismatch -r - -d $(1) < $(2) \
	    || { echo "$(notdir $(1)): $(2) no longer applies to rtl/"; exit 1; }
	@touch $(1)/patched
endef

# Runs of the narrow-picture case with a probe in the feedback unit: the
# RTL without its row-start rule, and the rule that closes the fault on the
# RTL
include tests/wrap_probe.mk

# Random streams that keep the feedback pace rules on the RTL, and those that
# break them
include tests/pace_search.mk

# Runs of the stall case with a probe in the feedback unit: the stall with
# the age check one epoch late, and the age check that removes it on the RTL
include tests/stall_probe.mk

# Runs of the workload with a probe at each SRAM clock pin: the duty of each
# port on the RTL, an access at every edge on the gated RTL, and a gate held
# open
include tests/gate_activity.mk
include tests/regfile.mk

# Throughput and latency cases of uneven blocks and long or costly epochs
include tests/perf_cases.mk

# Runs with a scoreboard in the candidate ring, and a ring with a planted fault
include tests/ring_probe.mk

# ============================================================================
# Own sign-off checks
# ============================================================================

.PHONY: scan-shift reset-x dft-netlist

# The placed database in CI, the final one at sign-off (DFT_STAGE=final),
# since the chains are relinked by clock leaf after the tree.
DFT_STAGE    ?= place
DFT_DATABASE := $(BUILD)/$(DFT_STAGE)/$(TOP).odb
DFT_DIR      := $(BUILD)/dft_$(DFT_STAGE)
DFT_NETLIST  := $(DFT_DIR)/$(TOP).v
MACROS       := $(call design_field,macros)
MACRO_MODELS := $(foreach macro,$(MACROS),sim/$(macro).v)
CELL_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELLS    := $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v) $(CELL_MODELS)/empty.v
NETLIST_SIM  := $(DFT_NETLIST) $(MACRO_MODELS) $(KIT_CELLS) $(DFT_DIR)/cells_L.v $(DFT_DIR)/cells_SL.v

# Counts of the stitched netlist, read once it is written. Spare cells are
# in no chain.
count_cells  = $(shell grep $(foreach prefix,$(1),-e '^\s*$(prefix)\S*\s') $(DFT_NETLIST) | grep -vc '\sspare_')
FLOP_COUNT   = $(call count_cells,SDF DFF)
GATE_COUNT   = $(call count_cells,ICG)
MACRO_COUNT  = $(call count_cells,$(MACROS))

dft-netlist: $(DFT_NETLIST)

# The placed database with its scan outputs, as the chains leave them.
$(DFT_NETLIST): $(call flow_input,$(DFT_DATABASE))
	@mkdir -p $(@D)
	$(call run_stage,dft_netlist,FLOW_DATABASE=$(DFT_DATABASE) FLOW_NETLIST_OUT=$@ $(LAYOUT) flow/netlist.tcl)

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
reset-x: $(NETLIST_SIM) $(RTL_FILES) tests/reset_x_tb.sv tests/reset_x_probe.sv
	$(call run_stage,reset_x_rtl,$(call SIMULATOR,reset_x_tb,tests/reset_x_tb.sv tests/reset_x_probe.sv \
	    $(RTL_FILES) $(wildcard sim/*.v)))
	@grep -h 'reset X:' $(BUILD)/logs/reset_x_rtl.log
	$(call run_stage,reset_x_netlist,$(call SIMULATOR,reset_x_tb,$(SIMULATOR_NETLIST) \
	    tests/reset_x_tb.sv tests/reset_x_probe.sv $(NETLIST_SIM) \
	    +macros=$(MACRO_COUNT) +gates=$(GATE_COUNT)))
	@grep -h 'reset X:' $(BUILD)/logs/reset_x_netlist.log

# ============================================================================
# Planted faults of the own checks
# ============================================================================

.PHONY: plant-fault

# A script of tests/faults damages a database in place, for the faults that
# sign-off plants in a copy of the project. It is refused where the build
# folder lies outside the project (a link, as in the working tree), so that
# no real database is hit.
FAULT_SCRIPT   ?=
FAULT_DATABASE ?= $(FINAL)

plant-fault:
	@test -n "$(FAULT_SCRIPT)" || { echo "plant-fault: FAULT_SCRIPT names no script"; exit 1; }
	@case $$(realpath $(BUILD))/ in $$(pwd -P)/*) ;; \
	    *) echo "plant-fault: $(BUILD) lies outside the project, so a real database would be damaged"; exit 1 ;; esac
	$(call run_stage,plant_fault,FLOW_DATABASE=$(FAULT_DATABASE) $(LAYOUT) $(FAULT_SCRIPT))
	@grep -h '^fault:' $(BUILD)/logs/plant_fault.log

# ============================================================================
# Checks of every landing
# ============================================================================

.PHONY: test

test:
	bash tests/ci_steps.sh

# ============================================================================
# Sign-off of the closed block and of the leakage recovery
# ============================================================================

.PHONY: signoff signoff-block signoff-leak

SIGNOFF_JOBS  ?= 7
SIGNOFF_FLAGS ?=

# The build folder is passed on, since the configurations read their
# databases there and plant their faults with make in the same folder.
# SIGNOFF_FLAGS takes --record or --release, which the command refuses to
# combine, since a release compares its figures with the record.
signoff-block: $(FINAL_GDS)
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(SIGNOFF_FLAGS) \
	    --out $(BUILD)/signoff/$(TOP)

signoff-leak: $(ECO_GDS)
	signoff run signoff/$(TOP)_leak.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(SIGNOFF_FLAGS) \
	    --out $(BUILD)/signoff/$(TOP)_leak

# Every level from a clean checkout: the layout of the 1.06 GHz block, the
# speed grade, the compact derivative, the low-power build and the derivative
# with register-file banks with their recoveries, the sign-off runs of each
# closed block and its recovery side by side, the project's own checks, and
# the checks of the five hand-off views against the delivered databases'
# sign-off. The views are written before the sign-off runs, since the
# recoveries of the grade and the derivatives plant faults in their
# abstracts. Each step runs even when an earlier one failed, and the target
# fails if any did.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory $(FINAL_GDS) $(ECO_GDS) || status=1; \
	$(MAKE) --no-print-directory fast-gds fast-eco-leak-gds || status=1; \
	$(MAKE) --no-print-directory compact-gds compact-eco-leak-gds || status=1; \
	$(MAKE) --no-print-directory lp-gds lp-eco-leak-gds || status=1; \
	$(MAKE) --no-print-directory rf-gds rf-eco-leak-gds || status=1; \
	$(MAKE) --no-print-directory handoff fast-handoff compact-handoff lp-handoff rf-handoff || status=1; \
	$(MAKE) --no-print-directory -j 2 signoff-block signoff-leak || status=1; \
	$(MAKE) --no-print-directory -j 2 signoff-fast signoff-fast-leak SIGNOFF_PREBUILT=1 || status=1; \
	$(MAKE) --no-print-directory -j 2 signoff-compact signoff-compact-leak SIGNOFF_PREBUILT=1 || status=1; \
	$(MAKE) --no-print-directory -j 2 signoff-lp signoff-lp-leak SIGNOFF_PREBUILT=1 || status=1; \
	$(MAKE) --no-print-directory -j 2 signoff-rf signoff-rf-leak SIGNOFF_PREBUILT=1 || status=1; \
	for target in check-clock-tree check-vt floorplan-check vt-share-eco check-clock-tree-eco equivalence-eco_leak \
	              wrap-fault wrap-probe stall-fault stall-probe pace-search pace-search-fault perf-cases ring-fault ring-probe \
	              handoff-check model-check; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	$(MAKE) --no-print-directory scan-shift reset-x DFT_STAGE=final || status=1; \
	$(MAKE) --no-print-directory scan-shift reset-x DFT_STAGE=eco_leak || status=1; \
	for target in check-clock-tree check-vt floorplan-check equivalence-synth equivalence equivalence-final \
	              vt-share-eco check-clock-tree-eco equivalence-eco_leak lef-check handoff-check model-check; do \
	    $(MAKE) --no-print-directory fast-$$target || status=1; \
	done; \
	$(MAKE) --no-print-directory fast-scan-shift fast-reset-x DFT_STAGE=final || status=1; \
	$(MAKE) --no-print-directory fast-scan-shift fast-reset-x DFT_STAGE=eco_leak || status=1; \
	for target in check-clock-tree check-vt floorplan-check slot-check equivalence-synth equivalence equivalence-final \
	              vt-share-eco check-clock-tree-eco equivalence-eco_leak slot-check-lef handoff-check model-check; do \
	    $(MAKE) --no-print-directory compact-$$target || status=1; \
	done; \
	$(MAKE) --no-print-directory compact-scan-shift compact-reset-x DFT_STAGE=final || status=1; \
	$(MAKE) --no-print-directory compact-scan-shift compact-reset-x DFT_STAGE=eco_leak || status=1; \
	for target in check-clock-tree check-vt floorplan-check equivalence-synth equivalence equivalence-final \
	              vt-share-eco check-clock-tree-eco equivalence-eco_leak lef-check handoff-check model-check; do \
	    $(MAKE) --no-print-directory lp-$$target || status=1; \
	done; \
	$(MAKE) --no-print-directory lp-scan-shift lp-reset-x DFT_STAGE=final || status=1; \
	$(MAKE) --no-print-directory lp-scan-shift lp-reset-x DFT_STAGE=eco_leak || status=1; \
	$(MAKE) --no-print-directory gate-activity gate-activity-ungated gate-activity-fault gate-activity-mutant || status=1; \
	for target in check-clock-tree check-vt floorplan-check slot-check equivalence-synth equivalence equivalence-final \
	              vt-share-eco check-clock-tree-eco equivalence-eco_leak slot-check-lef handoff-check model-check; do \
	    $(MAKE) --no-print-directory rf-$$target || status=1; \
	done; \
	$(MAKE) --no-print-directory rf-scan-shift rf-reset-x DFT_STAGE=final || status=1; \
	$(MAKE) --no-print-directory rf-scan-shift rf-reset-x DFT_STAGE=eco_leak || status=1; \
	$(MAKE) --no-print-directory rf-compare rf-slice-fault rf-gate-activity rf-gate-activity-fault || status=1; \
	exit $$status

# ============================================================================
# Hand-off views of the delivered block
# ============================================================================

.PHONY: handoff handoff-check model-check

# The 1.06 GHz block, the speed grade and each derivative are delivered as
# their leakage recovery.
DELIVERED_DIR   := $(ECO_DIR)
LIBRARY_NAME    := $(TOP)$(if $(GRADE),_$(GRADE))
DELIVERED_NAME  := $(LIBRARY_NAME)_leak
DELIVERED_DB    := $(DELIVERED_DIR)/$(TOP).odb
DELIVERED_GDS   := $(DELIVERED_DIR)/$(TOP).gds

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_THREADS := 4
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS FF
HANDOFF_RUN      = FLOW_THREADS=$(HANDOFF_THREADS) HANDOFF_DATABASE=$(DELIVERED_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
                   HANDOFF_LIBRARY=$(LIBRARY_NAME)

# Parasitics first, which the views of each corner and the stand-alone
# constraints of each mode then read.
handoff: $(DELIVERED_DB) $(DELIVERED_GDS) flow/handoff_spef.tcl flow/handoff.tcl flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(call run_stage,handoff_spef,HANDOFF_DEF=$(DELIVERED_DIR)/$(TOP).def HANDOFF_DIR=$(HANDOFF_DIR) \
	    openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_spef.tcl)
	$(call run_stage,handoff_ss,$(HANDOFF_RUN) HANDOFF_CORNER=SS $(LAYOUT) flow/handoff.tcl)
	$(call run_stage,handoff_ff,$(HANDOFF_RUN) HANDOFF_CORNER=FF $(LAYOUT) flow/handoff.tcl)
	$(call run_stage,handoff_sdc_func,$(HANDOFF_RUN) HANDOFF_MODE=func $(LAYOUT) flow/handoff_sdc.tcl)
	$(call run_stage,handoff_sdc_shift,$(HANDOFF_RUN) HANDOFF_MODE=shift $(LAYOUT) flow/handoff_sdc.tcl)
	cp $(DELIVERED_GDS) $(HANDOFF_DIR)/$(TOP).gds
	cp $(ECO_DIR)/leakage.txt $(HANDOFF_DIR)/eco_leakage.txt
	@rm -f $(HANDOFF_DIR)/$(TOP)_common.sdc
	@ls $(HANDOFF_DIR)

# The delivered SDC of each mode is read with the delivered netlist and SPEF
# alone, one corner a session, and must give sign-off's slack within the
# tolerance. The reference is the report of the delivered block's sign-off
# where it exists, else REFERENCE_SLACK from the command line, as the words
# MODE CORNER SETUP HOLD (ps) for each mode and corner.
SIGNOFF_REPORT  ?= $(BUILD)/signoff/$(DELIVERED_NAME)/report.json
HANDOFF_SDC_DIR ?= $(HANDOFF_DIR)
CHECK_DIR       := $(BUILD)/handoff_check
TOLERANCE_PS    ?= 3

report_slack  = $(shell python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
    print(" ".join("%s %s %.3f %.3f" % (mode, corner, 1000 * figures[f"setup_slack_{mode}_{corner}_ns"], \
    1000 * figures[f"hold_slack_{mode}_{corner}_ns"]) for mode in sys.argv[2:] for corner in ("SS", "FF")))' \
    $(SIGNOFF_REPORT) $(HANDOFF_MODES))
report_layout = $(shell python3 -c 'import hashlib, json, sys; inputs = json.load(open(sys.argv[1]))["inputs"].values(); \
    digest = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
    print("of this layout" if digest in inputs else "of another layout")' $(SIGNOFF_REPORT) $(DELIVERED_DIR)/$(TOP).def)
HANDOFF_SLACK = $(if $(wildcard $(SIGNOFF_REPORT)),$(report_slack),$(REFERENCE_SLACK))

handoff-check: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/$(TOP)_$(mode).sdc) signoff/checks/handoff_timing.tcl
	@mkdir -p $(CHECK_DIR)
	@echo "handoff_timing: reference $(if $(wildcard $(SIGNOFF_REPORT)),$(SIGNOFF_REPORT) $(report_layout),from the command line)"
	@status=0; \
	for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	        log=$(CHECK_DIR)/timing_$${mode}_$${corner}.log; start=$$(date +%s); \
	        FLOW_THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	            HANDOFF_SDC=$(HANDOFF_SDC_DIR)/$(TOP)_$$mode.sdc REFERENCE_SLACK='$(HANDOFF_SLACK)' \
	            TOLERANCE_PS=$(TOLERANCE_PS) $(LAYOUT) signoff/checks/handoff_timing.tcl > $$log 2>&1 || status=1; \
	        grep -h '^handoff_timing:' $$log; \
	        echo "handoff_timing: $$mode $$corner $$(( $$(date +%s) - start )) s, see $$log"; \
	    done; \
	done; \
	exit $$status

# The ports of the block timed through its Liberty model in a wrapper and
# flat on the delivered netlist and SPEF, both against the clock at the clk
# port. The flat session of each corner runs first, and the model session
# compares the worst slack of each interface with it. Both rest on the same
# cells and parasitics, so they differ only by the interpolation of the
# model's tables and its lumped pin loads (under 0.5 ps seen). The tolerance
# leaves room for that and stays well under the 10 ps hold uncertainty that
# the parent adds to every port path.
MODEL_TOLERANCE_PS ?= 3
MODEL_LIBERTY_DIR  ?= $(HANDOFF_DIR)

model-check: $(HANDOFF_DIR)/$(TOP)_func.sdc signoff/checks/timing_model.tcl
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    lower=$$(echo $$corner | tr A-Z a-z); start=$$(date +%s); \
	    rm -f $(CHECK_DIR)/ports_$${lower}_flat.txt; \
	    for view in flat model; do \
	        log=$(CHECK_DIR)/model_$${lower}_$$view.log; \
	        FLOW_THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$$corner MODEL_VIEW=$$view \
	            MODEL_LIBERTY=$(MODEL_LIBERTY_DIR)/$(TOP)_$$lower.lib CHECK_DIR=$(CHECK_DIR) \
	            TOLERANCE_PS=$(MODEL_TOLERANCE_PS) $(LAYOUT) signoff/checks/timing_model.tcl > $$log 2>&1 || status=1; \
	    done; \
	    grep -h '^timing_model:' $(CHECK_DIR)/model_$${lower}_*.log; \
	    echo "timing_model: $$corner $$(( $$(date +%s) - start )) s, see $(CHECK_DIR)/model_$${lower}_*.log"; \
	done; \
	exit $$status

# ============================================================================
# Speed grade at 1.2 GHz
# ============================================================================

.PHONY: signoff-fast signoff-fast-leak lef-check

# make fast-TARGET makes TARGET of the speed grade in $(BUILD)/fast. The
# grade has the RTL of the 1.06 GHz block and takes its slot, whose floorplan
# gives it the outline, the pins and the macro places.
FAST_BUILD := $(BUILD)/fast
SLOT_DEF   ?=
SLOT_LEF   ?=

fast-%: $(call flow_input,$(FLOORPLAN))
	@$(MAKE) --no-print-directory GRADE=fast BUILD=$(FAST_BUILD) \
	    SLOT_DEF=$(BUILD)/floorplan/$(TOP).def SLOT_LEF=$(BUILD)/handoff/$(TOP).lef $*

# The grade's abstract against the 1.06 GHz block's: the same footprint and
# the same pin shapes.
lef-check: signoff/checks/lef_slot.py
	@test -n "$(SLOT_LEF)" || { echo "lef_slot: no slot abstract given (make fast-lef-check)"; exit 1; }
	$(call run_stage,lef_slot,python3 signoff/checks/lef_slot.py $(SLOT_LEF) $(HANDOFF_DIR)/$(TOP).lef)
	@grep -h '^lef_slot:' $(BUILD)/logs/lef_slot.log

# The sign-off runs of the grade build their databases first, unless
# SIGNOFF_PREBUILT is set, as make signoff does when it runs them side by
# side on databases built before.
signoff-fast: $(if $(SIGNOFF_PREBUILT),,fast-gds)
	signoff run signoff/$(TOP)_fast.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(SIGNOFF_FLAGS) \
	    --out $(FAST_BUILD)/signoff/$(TOP)_fast

signoff-fast-leak: $(if $(SIGNOFF_PREBUILT),,fast-eco-leak-gds)
	signoff run signoff/$(TOP)_fast_leak.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(SIGNOFF_FLAGS) \
	    --out $(FAST_BUILD)/signoff/$(TOP)_fast_leak

# ============================================================================
# Compact derivative for the smaller slot
# ============================================================================

.PHONY: signoff-compact signoff-compact-leak slot-check slot-check-lef

# make compact-TARGET makes TARGET of the compact derivative in
# $(BUILD)/compact. It has the RTL and the constraints of the 1.06 GHz
# block and an outline of its own, and its pins follow the edges and order
# of the 1.06 GHz block's floorplan; the edges are those of release 1.0.
COMPACT_BUILD := $(BUILD)/compact
ORDER_DEF     ?=
SLOT_FILE     ?= signoff/compact_slot.json

compact-%: $(call flow_input,$(FLOORPLAN))
	@$(MAKE) --no-print-directory GRADE=compact BUILD=$(COMPACT_BUILD) \
	    ORDER_DEF=$(BUILD)/floorplan/$(TOP).def $*

# The derivative's slot on its placed DEF and on its abstract: outline, pins
# against the slot file and, by edge and order, against release 1.0, macro
# places, and the starting utilization on the floorplan's DEF.
slot-check: $(call flow_input,$(PLACED)) signoff/checks/compact_slot.py $(SLOT_FILE)
	@test -n "$(ORDER_DEF)" || { echo "compact_slot: no release 1.0 floorplan given (make compact-slot-check)"; exit 1; }
	$(call run_stage,slot_check,python3 signoff/checks/compact_slot.py check $(SLOT_FILE) $(ORDER_DEF) \
	    $(BUILD)/place/$(TOP).def --start $(BUILD)/floorplan/$(TOP).def $(LEF_FILES))
	@grep -h '^compact_slot:' $(BUILD)/logs/slot_check.log

slot-check-lef: signoff/checks/compact_slot.py $(SLOT_FILE)
	@test -n "$(ORDER_DEF)" || { echo "compact_slot: no release 1.0 floorplan given (make compact-slot-check-lef)"; exit 1; }
	$(call run_stage,slot_check_lef,python3 signoff/checks/compact_slot.py check $(SLOT_FILE) $(ORDER_DEF) \
	    $(HANDOFF_DIR)/$(TOP).lef)
	@grep -h '^compact_slot:' $(BUILD)/logs/slot_check_lef.log

signoff-compact: $(if $(SIGNOFF_PREBUILT),,compact-gds)
	signoff run signoff/$(TOP)_compact.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(SIGNOFF_FLAGS) \
	    --out $(COMPACT_BUILD)/signoff/$(TOP)_compact

signoff-compact-leak: $(if $(SIGNOFF_PREBUILT),,compact-eco-leak-gds)
	signoff run signoff/$(TOP)_compact_leak.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(SIGNOFF_FLAGS) \
	    --out $(COMPACT_BUILD)/signoff/$(TOP)_compact_leak

# ============================================================================
# Low-power build of the 1.06 GHz block
# ============================================================================

.PHONY: signoff-lp signoff-lp-leak

# make lp-TARGET makes TARGET of the low-power build in $(BUILD)/lp. It has
# the RTL of the 1.06 GHz block with the SRAM clock gates and its
# constraints, and takes its slot, whose floorplan gives it the outline, the
# pins and the macro places.
LP_BUILD := $(BUILD)/lp

lp-%: $(call flow_input,$(FLOORPLAN))
	@$(MAKE) --no-print-directory GRADE=lp BUILD=$(LP_BUILD) GATED_DIR=$(GATED_DIR) \
	    SLOT_DEF=$(BUILD)/floorplan/$(TOP).def SLOT_LEF=$(BUILD)/handoff/$(TOP).lef $*

signoff-lp: $(if $(SIGNOFF_PREBUILT),,lp-gds)
	signoff run signoff/$(TOP)_lp.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(SIGNOFF_FLAGS) \
	    --out $(LP_BUILD)/signoff/$(TOP)_lp

signoff-lp-leak: $(if $(SIGNOFF_PREBUILT),,lp-eco-leak-gds)
	signoff run signoff/$(TOP)_lp_leak.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(SIGNOFF_FLAGS) \
	    --out $(LP_BUILD)/signoff/$(TOP)_lp_leak

# ============================================================================
# Derivative with register-file banks
# ============================================================================

.PHONY: signoff-rf signoff-rf-leak

# make rf-TARGET makes TARGET of the derivative in $(BUILD)/rf. It has the
# RTL of the low-power build with the register-file banks, the constraints
# of the 1.06 GHz block and an outline of its own, and its pins follow the
# edges and order of the 1.06 GHz block's floorplan, which are those of
# release 1.0.
RF_BUILD := $(BUILD)/rf

rf-%: $(call flow_input,$(FLOORPLAN))
	@$(MAKE) --no-print-directory GRADE=rf BUILD=$(RF_BUILD) REGFILE_DIR=$(REGFILE_DIR) \
	    GATED_DIR=$(GATED_DIR) ORDER_DEF=$(BUILD)/floorplan/$(TOP).def $*

signoff-rf: $(if $(SIGNOFF_PREBUILT),,rf-gds)
	signoff run signoff/$(TOP)_rf.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(SIGNOFF_FLAGS) \
	    --out $(RF_BUILD)/signoff/$(TOP)_rf

signoff-rf-leak: $(if $(SIGNOFF_PREBUILT),,rf-eco-leak-gds)
	signoff run signoff/$(TOP)_rf_leak.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(SIGNOFF_FLAGS) \
	    --out $(RF_BUILD)/signoff/$(TOP)_rf_leak
