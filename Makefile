# ----------------------------------------------------------------------------
# Makefile
# Synthesis and placement flow for taupo_dtm
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

.PHONY: all synth floorplan place report cts grt route eco final check-floorplan check-floorplan-fault vt-mix vt-mix-fault clean-flow FORCE
all: place

# ==== Paths ====

BUILD        ?= build/flow
RESULTS       = $(BUILD)/results
REPORTS       = $(BUILD)/reports
LOGS          = $(BUILD)/logs
NUM_CORES    ?= 12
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

# The core outline fixed at the RTL freeze (width and height in um). Left
# empty, the outline is solved from the utilization and the aspect ratio.
export CORE_SIZE         ?= 194.616 120.960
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

FLOORPLAN_SETTINGS = $(CORE_SIZE) $(CORE_UTILIZATION) $(CORE_ASPECT_RATIO) $(CORE_MARGIN) $(TABLE_BAND) \
                     $(META_OFFSET) $(PIN_CHANNEL) $(CHANNEL_KEEPOUT) $(MACRO_HALO) $(TAP_DISTANCE) \
                     $(SCAN_CHAINS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ASAP7_USE_VT)

# ==== Power grid ====

export M7_STRAP_PITCH ?= 6.912

# ==== Placement ====

export PLACE_DENSITY  ?= 0.66
export VT_SLVT_TARGET ?= 22
export VT_SWAP_SLACK  ?= 100

PLACE_SETTINGS = $(PLACE_DENSITY) $(VT_SLVT_TARGET) $(VT_SWAP_SLACK) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ASAP7_USE_VT) $(FLOW_DONT_USE)

# ==== Routing ====

export VT_RECOVER_SLACK ?= 20
export ECO_REPAIR       ?= 1

ROUTE_SETTINGS = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ASAP7_USE_VT) $(FLOW_DONT_USE)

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
$(eval $(call stamp,cts,$(RESULTS)/3_4_detail_place.odb flow/scripts/cts.tcl flow/scripts/clock_tree.tcl $(TCL) $(SDC),$(PLACE_SETTINGS)))
$(eval $(call stamp,grt,$(RESULTS)/4_1_cts.odb flow/scripts/global_route.tcl flow/scripts/clock_tree.tcl $(TCL) $(SDC),$(ROUTE_SETTINGS)))
$(eval $(call stamp,route,$(RESULTS)/5_1_grt.odb flow/scripts/detail_route.tcl $(TCL),$(ROUTE_SETTINGS)))
$(eval $(call stamp,eco,$(RESULTS)/5_2_route.odb flow/scripts/eco.tcl flow/scripts/clock_tree.tcl $(TCL) $(SDC),$(ROUTE_SETTINGS) $(ECO_REPAIR)))
$(eval $(call stamp,final,$(RESULTS)/5_3_eco.odb flow/scripts/final.tcl flow/scripts/vt_mix.tcl $(TCL) $(SDC),$(ROUTE_SETTINGS) $(VT_RECOVER_SLACK)))
$(eval $(call stamp,gds,$(RESULTS)/6_final.def,$(ASAP7_USE_VT)))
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

# ==== Clock tree ====

cts: $(RESULTS)/4_1_cts.odb

$(RESULTS)/4_1_cts.odb: $(BUILD)/stamps/cts.hash
	$(OPENROAD) -log $(LOGS)/4_1_cts.log flow/scripts/cts.tcl

# ==== Routing ====

grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_2_route.odb
eco: $(RESULTS)/5_3_eco.odb
final: $(RESULTS)/6_final.gds

$(RESULTS)/5_1_grt.odb: $(BUILD)/stamps/grt.hash
	$(OPENROAD) -log $(LOGS)/5_1_grt.log flow/scripts/global_route.tcl

$(RESULTS)/5_2_route.odb: $(BUILD)/stamps/route.hash
	$(OPENROAD) -log $(LOGS)/5_2_route.log flow/scripts/detail_route.tcl

$(RESULTS)/5_3_eco.odb: $(BUILD)/stamps/eco.hash
	$(OPENROAD) -log $(LOGS)/5_3_eco.log flow/scripts/eco.tcl

$(RESULTS)/6_final.odb $(RESULTS)/6_final.v: $(RESULTS)/6_final.def

$(RESULTS)/6_final.def: $(BUILD)/stamps/final.hash
	$(OPENROAD) -log $(LOGS)/6_final.log flow/scripts/final.tcl

# ==== GDS ====

# The cells of every flavour are merged into the DEF. The SRAMs have no
# layout in the platform and stay empty cells, black boxes to the checks.
KLAYOUT_TECH = $(BUILD)/objects/klayout.lyt
CELL_GDS     = $(foreach vt,$(subst VT,,$(ASAP7_USE_VT)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS    = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,$(subst VT,,$(ASAP7_USE_VT)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(ADDITIONAL_LEFS)

$(RESULTS)/6_final.gds: $(BUILD)/stamps/gds.hash
	mkdir -p $(BUILD)/objects
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(KLAYOUT_TECH) \
	  --lef-files $(CELL_LEFS) --reference-dir $(RESULTS)
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(RESULTS)/6_final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log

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

# ==== Final checks ====

CHECKS = $(BUILD)/checks

include tests/gate_sim.mk

# The Vt mix, after leakage recovery.
vt-mix-final: $(RESULTS)/6_final.gds
	VT_DB=$(RESULTS)/6_final.odb $(OPENROAD) flow/scripts/vt_mix.tcl

# Leakage at TT before and after the recovery, which must lower it.
leakage: $(RESULTS)/6_final.gds
	mkdir -p $(CHECKS)
	LEAKAGE_DB=$(RESULTS)/5_3_eco.odb LEAKAGE_RECORD=$(CHECKS)/leakage_eco.json $(OPENROAD) flow/scripts/leakage.tcl
	LEAKAGE_DB=$(RESULTS)/6_final.odb LEAKAGE_RECORD=$(CHECKS)/leakage_final.json $(OPENROAD) flow/scripts/leakage.tcl
	python3 -c 'import json,sys; before, after = (json.load(open(f))["leakage_tt_mw"] for f in sys.argv[1:]); \
	  print(f"Leakage at TT: {before:.4f} mW before recovery, {after:.4f} mW after ({100 * (1 - after / before):.1f}% less)"); \
	  sys.exit(after >= before)' $(CHECKS)/leakage_eco.json $(CHECKS)/leakage_final.json

# Skew and insertion delay at the registers and SRAM clock pins, with the
# limits of the physical plan.
CLOCK_SKEW_LIMIT ?= 60
CLOCK_SRAM_LIMIT ?= 40
export CLOCK_SKEW_LIMIT CLOCK_SRAM_LIMIT

clock-report: $(RESULTS)/6_final.gds
	mkdir -p $(CHECKS)
	status=0; for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CLOCK_DB=$(RESULTS)/6_final.odb CLOCK_RECORD=$(CHECKS)/clock_$$corner.json \
	    $(OPENROAD) flow/scripts/clock_report.tcl || status=1; \
	done; exit $$status

# A weak driver on the metadata SRAM's clock, which the report must refuse.
clock-report-fault: $(RESULTS)/6_final.gds
	mkdir -p $(CHECKS)
	if CLOCK_PLANT=1 CLOCK_CORNER=slow CLOCK_DB=$(RESULTS)/6_final.odb CLOCK_RECORD=$(CHECKS)/clock_fault.json \
	    $(OPENROAD) flow/scripts/clock_report.tcl; then \
	  echo "clock_report passed a late SRAM clock"; exit 1; \
	else \
	  echo "clock_report refused the late SRAM clock"; \
	fi

picture: $(RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/scripts/picture.tcl

# IR feed points from the final grid; the committed copy must match.
power-sources: $(RESULTS)/6_final.gds
	mkdir -p $(CHECKS)
	openroad -python -no_splash -exit flow/scripts/power_sources.py \
	  --odb $(RESULTS)/6_final.odb --out $(CHECKS)/power_sources.toml
	diff signoff/power_sources.toml $(CHECKS)/power_sources.toml

# ==== Sign-off ====

# Every own check runs, whatever the others give, and each failure must
# stand in signoff/pending under its own name. The sign-off command runs in
# full on the final layout beside them.
OWN_CHECKS = check-floorplan vt-mix-final leakage clock-report clock-report-fault power-sources \
             scan-shift scan-shift-fault reset-x reset-x-fault
SIGNOFF_CORES ?= 12

.PHONY: signoff own-checks picture vt-mix-final leakage clock-report clock-report-fault power-sources
signoff: $(RESULTS)/6_final.gds
	mkdir -p $(CHECKS)
	$(MAKE) --no-print-directory own-checks > $(CHECKS)/own_checks.txt 2>&1 & own=$$!; \
	verdict=0; signoff run signoff/taupo_dtm.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || verdict=$$?; \
	own_status=0; wait $$own || own_status=$$?; \
	echo "Own checks:"; grep -E "^(PASS|FAIL|      )" $(CHECKS)/own_checks.txt; \
	exit $$(( verdict || own_status ))

own-checks: $(RESULTS)/6_final.gds
	mkdir -p $(CHECKS)
	missing=0; for check in $(OWN_CHECKS); do \
	  key=$$(echo $$check | tr - _); \
	  if $(MAKE) --no-print-directory $$check > $(CHECKS)/$$check.log 2>&1; then \
	    echo "PASS  $$check"; \
	    if grep -q "^$$key " signoff/pending; then echo "      $$key is listed in signoff/pending and passes"; missing=1; fi; \
	  else \
	    echo "FAIL  $$check, see $(CHECKS)/$$check.log"; \
	    grep -q "^$$key " signoff/pending || { echo "      $$key is not listed in signoff/pending"; missing=1; }; \
	  fi; \
	done; exit $$missing

# ==== Continuous integration ====

# The bench, coverage, mutants and flow through placement, then the early sign-off and
# the floorplan check on the placed block. The full sign-off runs outside CI.
CI_BUILD   ?= build/ci
CI_CORES   ?= 8
SIGNOFF     = signoff run signoff/taupo_dtm.toml -j $(CI_CORES)

.PHONY: ci ci-function ci-flow
ci: ci-function ci-flow

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/signoff/function

ci-flow:
	$(MAKE) --no-print-directory place check-floorplan check-floorplan-fault BUILD=$(CI_BUILD)/flow NUM_CORES=$(CI_CORES)
	$(SIGNOFF) --early $(CI_BUILD)/flow/results/3_4_detail_place.odb --out $(CI_BUILD)/signoff/early
