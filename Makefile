# ----------------------------------------------------------------------------
# Makefile
# Synthesis and placement flow for taupo_dtm
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

.PHONY: all synth floorplan place report check-floorplan check-floorplan-fault vt-mix vt-mix-fault clean-flow FORCE
all: place

# ==== Paths ====

BUILD        ?= build/flow
RESULTS       = $(BUILD)/results
REPORTS       = $(BUILD)/reports
LOGS          = $(BUILD)/logs
NUM_CORES    ?= 8
export FLOW_HOME    ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_BUILD    = $(BUILD)

include flow/config.mk

ORFS_WORK    = $(BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/$(DESIGN_NICKNAME)/base
ORFS_REPORTS = $(ORFS_WORK)/reports/asap7/$(DESIGN_NICKNAME)/base
OPENROAD     = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
CHECK        = openroad -python -no_splash -exit flow/scripts/check_floorplan.py --

# ==== Synthesis ====

# The platform sets its own list, so this one goes on ORFS's command line.
# DFFHQx4 has no scan twin, which leaves Yosys with DFFHQNx1 for every flop.
export DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base \
       NUM_CORES=$(NUM_CORES) RTL_DIR=$(RTL_DIR) DONT_USE_CELLS="$(DONT_USE_CELLS)"

SYNTH_INPUTS   = $(VERILOG_FILES) flow/config.mk $(SDC_FILE)
SYNTH_SETTINGS = $(ASAP7_USE_VT) $(SYNTH_ARGS) $(ABC_AREA) $(SYNTH_HIERARCHICAL) $(DONT_USE_CELLS)

# ==== OpenROAD stages ====

# After synthesis the scan flops and clock gates may be resized, so these
# stages keep only the platform's bars on the smallest cells.
export FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# ==== Floorplan ====

export CORE_UTILIZATION  ?= 56
export CORE_ASPECT_RATIO ?= 1.6
export CORE_MARGIN       ?= 2.16
export TABLE_BAND        ?= 0.28 0.62
export META_OFFSET       ?= 0.09
export PIN_CHANNEL       ?= 6.8
export CHANNEL_KEEPOUT   ?= 3.24
export MACRO_HALO        ?= 1.08 0.54
export TAP_DISTANCE      ?= 25
export SCAN_CHAINS       ?= 8

FLOORPLAN_SETTINGS = $(CORE_UTILIZATION) $(CORE_ASPECT_RATIO) $(CORE_MARGIN) $(TABLE_BAND) \
                     $(META_OFFSET) $(PIN_CHANNEL) $(CHANNEL_KEEPOUT) $(MACRO_HALO) $(TAP_DISTANCE) \
                     $(SCAN_CHAINS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ASAP7_USE_VT)

# ==== Power grid ====

export M7_STRAP_PITCH ?= 6.912

# ==== Placement ====

export PLACE_DENSITY  ?= 0.66
export VT_SLVT_TARGET ?= 22
export VT_SWAP_SLACK  ?= 100

PLACE_SETTINGS = $(PLACE_DENSITY) $(VT_SLVT_TARGET) $(VT_SWAP_SLACK) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ASAP7_USE_VT) $(FLOW_DONT_USE)

# ==== Content stamps ====

# A stage runs again only when the hash of its inputs and settings changes,
# whatever the time stamps say.
define stamp
$(BUILD)/stamps/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

TCL = flow/scripts/common.tcl
SDC = constraints/flow.sdc constraints/func.sdc

$(eval $(call stamp,synth,$(SYNTH_INPUTS),$(SYNTH_SETTINGS)))
$(eval $(call stamp,floorplan,$(RESULTS)/1_synth.v flow/scripts/floorplan.tcl $(TCL),$(FLOORPLAN_SETTINGS)))
$(eval $(call stamp,pdn,$(RESULTS)/2_1_floorplan.odb flow/scripts/pdn.tcl $(TCL),$(M7_STRAP_PITCH) $(MACRO_HALO)))
$(eval $(call stamp,scan_swap,$(RESULTS)/2_2_pdn.odb flow/scripts/scan_swap.tcl $(TCL),$(ASAP7_USE_VT)))
$(eval $(call stamp,global_place,$(RESULTS)/2_3_scan.odb flow/scripts/global_place.tcl $(TCL) $(SDC),$(PLACE_SETTINGS)))
$(eval $(call stamp,scan_stitch,$(RESULTS)/3_1_global_place.odb flow/scripts/scan_stitch.tcl $(TCL) $(SDC),$(SCAN_CHAINS)))
$(eval $(call stamp,repair,$(RESULTS)/3_2_scan_stitch.odb flow/scripts/repair_design.tcl flow/scripts/vt_mix.tcl $(TCL) $(SDC),$(PLACE_SETTINGS)))
$(eval $(call stamp,detail_place,$(RESULTS)/3_3_repair.odb flow/scripts/detail_place.tcl $(TCL) $(SDC),$(PLACE_SETTINGS)))
$(eval $(call stamp,report,$(RESULTS)/3_4_detail_place.odb flow/scripts/report.tcl flow/scripts/vt_mix.tcl $(TCL) constraints/func.sdc,$(ASAP7_USE_VT)))

# ==== Stages ====

synth: $(RESULTS)/1_synth.v

$(RESULTS)/1_synth.v: $(BUILD)/stamps/synth.hash
	mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_REPORTS)/synth_stat.txt $(REPORTS)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

floorplan: $(RESULTS)/2_3_scan.odb

$(RESULTS)/2_1_floorplan.odb: $(BUILD)/stamps/floorplan.hash
	mkdir -p $(LOGS)
	NETLIST=$(RESULTS)/1_synth.v $(OPENROAD) -log $(LOGS)/2_1_floorplan.log flow/scripts/floorplan.tcl

$(RESULTS)/2_2_pdn.odb: $(BUILD)/stamps/pdn.hash
	$(OPENROAD) -log $(LOGS)/2_2_pdn.log flow/scripts/pdn.tcl

$(RESULTS)/2_3_scan.odb: $(BUILD)/stamps/scan_swap.hash
	$(OPENROAD) -log $(LOGS)/2_3_scan.log flow/scripts/scan_swap.tcl

place: $(REPORTS)/report.done

$(RESULTS)/3_1_global_place.odb: $(BUILD)/stamps/global_place.hash
	$(OPENROAD) -log $(LOGS)/3_1_global_place.log flow/scripts/global_place.tcl

$(RESULTS)/3_2_scan_stitch.odb: $(BUILD)/stamps/scan_stitch.hash
	$(OPENROAD) -log $(LOGS)/3_2_scan_stitch.log flow/scripts/scan_stitch.tcl

$(RESULTS)/3_3_repair.odb: $(BUILD)/stamps/repair.hash
	$(OPENROAD) -log $(LOGS)/3_3_repair.log flow/scripts/repair_design.tcl

$(RESULTS)/3_4_detail_place.odb: $(BUILD)/stamps/detail_place.hash
	$(OPENROAD) -log $(LOGS)/3_4_detail_place.log flow/scripts/detail_place.tcl

report: $(REPORTS)/report.done

$(REPORTS)/report.done: $(BUILD)/stamps/report.hash
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(LOGS)/4_report.log flow/scripts/report.tcl
	touch $@

# ==== Checks ====

vt-mix: $(RESULTS)/3_4_detail_place.odb
	VT_DB=$< $(OPENROAD) flow/scripts/vt_mix.tcl

# The placed block with every cell moved to SLVT in memory, which the check
# must refuse.
vt-mix-fault: $(RESULTS)/3_4_detail_place.odb
	if VT_DB=$< VT_PLANT=1 $(OPENROAD) flow/scripts/vt_mix.tcl; then \
	  echo "vt_mix passed an all-SLVT block"; exit 1; \
	else \
	  echo "vt_mix refused the all-SLVT block"; \
	fi

check-floorplan: $(RESULTS)/3_4_detail_place.odb
	$(CHECK) --build $(BUILD)

# A copy of the placed block gets a curve table turned by 90 degrees and the
# metadata SRAM lowered off the north edge, and the check must refuse both.
check-floorplan-fault: $(RESULTS)/3_4_detail_place.odb
	rm -rf $(BUILD)/fault && mkdir -p $(BUILD)/fault/results $(BUILD)/fault/reports
	cp $(RESULTS)/2_3_scan.odb $(RESULTS)/3_4_detail_place.odb $(BUILD)/fault/results/
	cp $(REPORTS)/floorplan.json $(BUILD)/fault/reports/
	$(CHECK) --build $(BUILD)/fault --plant-fault
	status=0; $(CHECK) --build $(BUILD)/fault > $(BUILD)/fault/check.log || status=$$?; \
	grep "^FAIL" $(BUILD)/fault/check.log; \
	grep -q "^FAIL  .* orientation  R90" $(BUILD)/fault/check.log && \
	grep -q "^FAIL  .*u_meta_ram.* against the north edge" $(BUILD)/fault/check.log && \
	test $$status -eq 1 && echo "check-floorplan refused the planted faults"

clean-flow:
	rm -rf $(BUILD)

# ==== Continuous integration ====

# The bench, mutants and flow through placement, then the early sign-off and
# the floorplan check on the placed block. The full sign-off runs outside CI.
CI_BUILD   ?= build/ci
CI_CORES   ?= 8
SIGNOFF     = signoff run signoff/taupo_dtm.toml -j $(CI_CORES)

.PHONY: ci ci-function ci-flow
ci: ci-function ci-flow

ci-function:
	$(SIGNOFF) --only lock,design,bench,mutants --out $(CI_BUILD)/signoff/function

ci-flow:
	$(MAKE) --no-print-directory place check-floorplan check-floorplan-fault BUILD=$(CI_BUILD)/flow NUM_CORES=$(CI_CORES)
	$(SIGNOFF) --early $(CI_BUILD)/flow/results/3_4_detail_place.odb --out $(CI_BUILD)/signoff/early
