# ----------------------------------------------------------------------------
# Makefile
# Synthesis and placement flow for taupo_dtm
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

.PHONY: all synth floorplan place report cts grt route eco final recover check-floorplan check-floorplan-fault vt-mix vt-mix-fault clean-flow FORCE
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

# ==== Spare cells ====

# Share of the globally placed standard-cell area, grid pitch (um), width of
# the port channels kept free (um) and the control blocks that get a second,
# offset grid.
export SPARE_SHARE        ?= 1.5
export SPARE_PITCH        ?= 17.28
export SPARE_PORT_CHANNEL ?= 10.8
export SPARE_CONTROL      ?= u_builder u_decoder u_stream

SPARE_SETTINGS = $(SPARE_SHARE) $(SPARE_PITCH) $(SPARE_PORT_CHANNEL) $(SPARE_CONTROL) $(PIN_CHANNEL) $(MACRO_HALO)

# ==== Routing ====

export VT_RECOVER_SLACK ?= 20
export ECO_REPAIR       ?= 1
export ECO_HOLD_FLOOR   ?= 6
export ECO_HOLD_MARGIN  ?= 14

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
$(eval $(call stamp,spares,$(RESULTS)/3_1_global_place.odb flow/scripts/spares.tcl $(TCL),$(SPARE_SETTINGS)))
$(eval $(call stamp,scan_stitch,$(RESULTS)/3_1_spares.odb flow/scripts/scan_stitch.tcl $(TCL) $(SDC),$(SCAN_CHAINS)))
$(eval $(call stamp,repair,$(RESULTS)/3_2_scan_stitch.odb flow/scripts/repair_design.tcl flow/scripts/vt_mix.tcl $(TCL) $(SDC),$(PLACE_SETTINGS)))
$(eval $(call stamp,detail_place,$(RESULTS)/3_3_repair.odb flow/scripts/detail_place.tcl $(TCL) $(SDC),$(PLACE_SETTINGS)))
$(eval $(call stamp,cts,$(RESULTS)/3_4_detail_place.odb flow/scripts/cts.tcl flow/scripts/clock_tree.tcl $(TCL) $(SDC),$(PLACE_SETTINGS)))
$(eval $(call stamp,grt,$(RESULTS)/4_1_cts.odb flow/scripts/global_route.tcl flow/scripts/clock_tree.tcl $(TCL) $(SDC),$(ROUTE_SETTINGS)))
$(eval $(call stamp,route,$(RESULTS)/5_1_grt.odb flow/scripts/detail_route.tcl $(TCL),$(ROUTE_SETTINGS)))
$(eval $(call stamp,eco,$(RESULTS)/5_2_route.odb flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/clock_tree.tcl $(TCL) $(SDC),$(ROUTE_SETTINGS) $(ECO_REPAIR) $(ECO_HOLD_FLOOR) $(ECO_HOLD_MARGIN)))
$(eval $(call stamp,final,$(RESULTS)/5_3_eco.odb flow/scripts/final.tcl flow/scripts/vt_mix.tcl $(TCL) $(SDC),$(ROUTE_SETTINGS)))
$(eval $(call stamp,gds,$(RESULTS)/6_final.def,$(ASAP7_USE_VT)))
$(eval $(call stamp,recover,$(RESULTS)/6_final.def flow/scripts/recover.tcl flow/scripts/vt_mix.tcl flow/scripts/parasitics.tcl $(TCL) $(SDC),$(ROUTE_SETTINGS) $(VT_RECOVER_SLACK)))
$(eval $(call stamp,gds_recovered,$(RESULTS)/7_recovered.def,$(ASAP7_USE_VT)))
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

$(RESULTS)/3_1_spares.odb: $(BUILD)/stamps/spares.hash
	$(OPENROAD) -log $(LOGS)/3_1_spares.log flow/scripts/spares.tcl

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
recover: $(RESULTS)/7_recovered.gds

$(RESULTS)/5_1_grt.odb: $(BUILD)/stamps/grt.hash
	$(OPENROAD) -log $(LOGS)/5_1_grt.log flow/scripts/global_route.tcl

$(RESULTS)/5_2_route.odb: $(BUILD)/stamps/route.hash
	$(OPENROAD) -log $(LOGS)/5_2_route.log flow/scripts/detail_route.tcl

$(RESULTS)/5_3_eco.odb: $(BUILD)/stamps/eco.hash
	$(OPENROAD) -log $(LOGS)/5_3_eco.log flow/scripts/eco.tcl

$(RESULTS)/6_final.odb $(RESULTS)/6_final.v: $(RESULTS)/6_final.def

$(RESULTS)/6_final.def: $(BUILD)/stamps/final.hash
	$(OPENROAD) -log $(LOGS)/6_final.log flow/scripts/final.tcl

# ==== Leakage recovery ====

# A threshold swap on the base block: no cell moves and no wire changes.
$(RESULTS)/7_recovered.odb $(RESULTS)/7_recovered.v: $(RESULTS)/7_recovered.def

$(RESULTS)/7_recovered.def: $(BUILD)/stamps/recover.hash
	$(OPENROAD) -log $(LOGS)/7_recovered.log flow/scripts/recover.tcl

# ==== GDS ====

# The cells of every flavour are merged into the DEF. The SRAMs have no
# layout in the platform and stay empty cells, black boxes to the checks.
KLAYOUT_TECH = $(BUILD)/objects/klayout.lyt
CELL_GDS     = $(foreach vt,$(subst VT,,$(ASAP7_USE_VT)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS    = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,$(subst VT,,$(ASAP7_USE_VT)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(ADDITIONAL_LEFS)

define stream_gds
	mkdir -p $(BUILD)/objects
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(KLAYOUT_TECH) \
	  --lef-files $(CELL_LEFS) --reference-dir $(RESULTS)
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(1) -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$(2) -rd tech_file=$(KLAYOUT_TECH) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(3)
endef

$(RESULTS)/6_final.gds: $(BUILD)/stamps/gds.hash
	$(call stream_gds,$(RESULTS)/6_final.def,$@,$(LOGS)/6_gds.log)

$(RESULTS)/7_recovered.gds: $(BUILD)/stamps/gds_recovered.hash
	$(call stream_gds,$(RESULTS)/7_recovered.def,$@,$(LOGS)/7_gds.log)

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

# The placed block, or in CI the block after scan stitching.
PLACED_DB ?= 3_4_detail_place.odb

check-floorplan: $(RESULTS)/$(PLACED_DB)
	$(CHECK) --build $(BUILD) --placed $(PLACED_DB)

# A copy of the placed block gets a curve table turned by 90 degrees, the
# metadata SRAM lowered off the north edge, scan chain 1 left open at
# position 500, chain 3 stitched in name order, a flop of chain 6 moved into
# chain 7 and scan_out[5] moved to the north edge. Of the spares, one cluster
# is moved into a curve table's pin channel, one NAND2 input is left open,
# one XOR2 is removed and one spare flop of chain 2 is bypassed. The check
# must refuse each, and the stitch length of the six chains still traced and
# in placement order must pass.
check-floorplan-fault: $(RESULTS)/$(PLACED_DB)
	rm -rf $(BUILD)/fault && mkdir -p $(BUILD)/fault/results $(BUILD)/fault/reports
	cp $(RESULTS)/2_3_scan.odb $(RESULTS)/$(PLACED_DB) $(BUILD)/fault/results/
	cp $(REPORTS)/floorplan.json $(REPORTS)/spares.json $(BUILD)/fault/reports/
	$(CHECK) --build $(BUILD)/fault --placed $(PLACED_DB) --plant-fault | tee $(BUILD)/fault/plant.log
	status=0; $(CHECK) --build $(BUILD)/fault --placed $(PLACED_DB) > $(BUILD)/fault/check.log || status=$$?; \
	bypassed=$$(sed -n 's/.* \(spare_c[0-9]*_sdfh_[0-9]*\) bypassed.*/\1/p' $(BUILD)/fault/plant.log); \
	grep "^FAIL" $(BUILD)/fault/check.log; \
	grep -q "^FAIL  .* orientation  R90" $(BUILD)/fault/check.log && \
	grep -q "^FAIL  .*u_meta_ram.* against the north edge" $(BUILD)/fault/check.log && \
	grep -q "^FAIL  scan chain 1 from scan_in\[1\]" $(BUILD)/fault/check.log && \
	grep -q "^FAIL  scan chain 3 stitch length" $(BUILD)/fault/check.log && \
	grep -q "^FAIL  scan chain lengths within one flop" $(BUILD)/fault/check.log && \
	grep -q "^FAIL  scan chain 5 pins on the south edge" $(BUILD)/fault/check.log && \
	grep -q "^FAIL  spare cluster mix  cluster" $(BUILD)/fault/check.log && \
	grep -q "^FAIL  spare clusters clear of the SRAM pin channels  cluster .* in u_pixel_pipe/u_lane_0" $(BUILD)/fault/check.log && \
	grep -q "^FAIL  spare inputs tied within their cluster  spare_c.*_nand2_0/A" $(BUILD)/fault/check.log && \
	test -n "$$bypassed" && grep -q "^FAIL  spare flops on the scan chains  .* on no chain: .*$$bypassed\b" $(BUILD)/fault/check.log && \
	test $$(grep -c "^PASS  scan chain . stitch length" $(BUILD)/fault/check.log) -eq 6 && \
	test $$status -eq 1 && echo "check-floorplan refused the planted faults"

clean-flow:
	rm -rf $(BUILD)

# ==== Final checks ====

CHECKS = $(BUILD)/checks

GATE_DB = $(RESULTS)/7_recovered.odb
include tests/gate_sim.mk
include tests/ready_fault.mk
include flow/views.mk

# Own checks read the recovered block, which is the one delivered; the leakage
# check compares it with the base block.
RECOVERED = $(RESULTS)/7_recovered

vt-mix-final: $(RECOVERED).gds
	VT_DB=$(RECOVERED).odb $(OPENROAD) flow/scripts/vt_mix.tcl

# Leakage at TT of the base and the recovered block, standard cells and SRAMs
# apart; the recovery must lower the standard cells' share.
leakage: $(RECOVERED).gds
	mkdir -p $(CHECKS)
	for corner in TT SS; do \
	  for block in 6_final 7_recovered; do \
	    LEAKAGE_CORNER=$$corner LEAKAGE_DB=$(RESULTS)/$$block.odb LEAKAGE_RECORD=$(CHECKS)/leakage_$${block}_$$corner.json \
	      $(OPENROAD) flow/scripts/leakage.tcl || exit 1; \
	  done; \
	done
	python3 -c 'import json,sys; before, after = (json.load(open(f)) for f in sys.argv[1:]); \
	  b, a = before["leakage_cells_mw"], after["leakage_cells_mw"]; \
	  sram_b, sram_a = before["leakage_SRAM_mw"], after["leakage_SRAM_mw"]; \
	  print(f"Leakage at TT, standard cells: {b:.4f} mW base, {a:.4f} mW recovered ({100 * (1 - a / b):.1f}% less)"); \
	  print(f"Leakage at TT, SRAMs (typical view, estimate): {sram_b:.4f} mW base, {sram_a:.4f} mW recovered"); \
	  sys.exit(a >= b)' $(CHECKS)/leakage_6_final_TT.json $(CHECKS)/leakage_7_recovered_TT.json

# Skew, insertion delay and clock net transitions at each corner, with the
# limits of the physical plan. Transitions are judged at SS and TT.
CLOCK_SKEW_LIMIT    ?= 60
CLOCK_SRAM_LIMIT    ?= 40
CLOCK_SLEW_LIMIT_SS ?= 90
CLOCK_SLEW_LIMIT_TT ?= 60
export CLOCK_SKEW_LIMIT CLOCK_SRAM_LIMIT CLOCK_SLEW_LIMIT_SS CLOCK_SLEW_LIMIT_TT

clock-report: $(RECOVERED).gds
	mkdir -p $(CHECKS)
	status=0; for corner in slow typical fast; do \
	  CLOCK_CORNER=$$corner CLOCK_DB=$(RECOVERED).odb CLOCK_RECORD=$(CHECKS)/clock_$$corner.json \
	    $(OPENROAD) flow/scripts/clock_report.tcl || status=1; \
	done; exit $$status

# A weak driver on the metadata SRAM's clock, and an ungated leaf buffer fed
# straight from the port across the die, each of which the report must refuse.
clock-report-fault: $(RECOVERED).gds
	mkdir -p $(CHECKS)
	if CLOCK_PLANT=sram CLOCK_CORNER=slow CLOCK_DB=$(RECOVERED).odb CLOCK_RECORD=$(CHECKS)/clock_fault_sram.json \
	    $(OPENROAD) flow/scripts/clock_report.tcl; then \
	  echo "clock_report passed a late SRAM clock"; exit 1; \
	fi
	status=0; CLOCK_PLANT=leaf CLOCK_ESTIMATE=1 CLOCK_CORNER=slow CLOCK_DB=$(RECOVERED).odb \
	  CLOCK_RECORD=$(CHECKS)/clock_fault_leaf.json $(OPENROAD) flow/scripts/clock_report.tcl \
	  > $(CHECKS)/clock_fault_leaf.log 2>&1 || status=$$?; \
	grep "^FAIL" $(CHECKS)/clock_fault_leaf.log; \
	test $$status -ne 0 && grep -q "^FAIL  clock transition" $(CHECKS)/clock_fault_leaf.log
	echo "clock_report refused the late SRAM clock and the unbuffered leaf"

# The spare clusters are marked on the routed picture with ImageMagick: the
# picture of the spares alone, less the SRAMs and the 30 pixels around them
# (labels and pin-edge blockages), gives the mask.
picture: $(RECOVERED).gds
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/scripts/picture.tcl
	convert $(REPORTS)/spares_only.png -fuzz 8% -fill white -opaque "#C9F3A6" -opaque "#C3F37A" \
	  -fuzz 0 -fill black +opaque white -colorspace Gray -morphology Dilate Square:30 $(REPORTS)/spares_srams.png
	convert $(REPORTS)/spares_only.png -alpha off -colorspace Gray -threshold 8% \
	  -morphology Close Square:4 -morphology Open Square:2 \
	  \( $(REPORTS)/spares_srams.png -alpha off -negate \) -compose Multiply -composite \
	  -morphology Dilate Disk:3 $(REPORTS)/spares_mask.png
	convert $(REPORTS)/routed.png -modulate 55 \
	  \( -size $$(identify -format %wx%h $(REPORTS)/routed.png) xc:"#FF30FF" $(REPORTS)/spares_mask.png \
	     -alpha off -compose CopyOpacity -composite \) -compose Over -composite $(REPORTS)/routed_spares.png

# IR feed points from the final grid; the committed copy must match.
power-sources: $(RESULTS)/6_final.gds
	mkdir -p $(CHECKS)
	openroad -python -no_splash -exit flow/scripts/power_sources.py \
	  --odb $(RESULTS)/6_final.odb --out $(CHECKS)/power_sources.toml
	diff signoff/power_sources.toml $(CHECKS)/power_sources.toml

# ==== Sign-off ====

# Both variants are signed off. The base run starts as soon as its GDS is
# written, beside the recovery. The hand-off views are built from the
# recovered block before its sign-off starts, since that run holds the
# committed LEF and Liberty to them. Every own check runs, whatever the
# others give, and each failure must stand in signoff/pending under its own
# name.
OWN_CHECKS = check-floorplan vt-mix-final leakage clock-report clock-report-fault power-sources \
             scan-shift scan-shift-fault reset-x reset-x-fault
SIGNOFF_CORES ?= 6
SIGNOFF_RUN    = signoff run signoff/taupo_dtm.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

.PHONY: signoff own-checks picture vt-mix-final leakage clock-report clock-report-fault power-sources
signoff: $(RESULTS)/6_final.gds
	mkdir -p $(CHECKS)
	$(SIGNOFF_RUN) -D variant=base > $(CHECKS)/signoff_base.txt 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory recover; \
	$(MAKE) --no-print-directory own-checks > $(CHECKS)/own_checks.txt 2>&1 & own=$$!; \
	views_status=0; $(MAKE) --no-print-directory views > $(CHECKS)/views.txt 2>&1 || views_status=$$?; \
	recovered=0; $(SIGNOFF_RUN) -D variant=recovered || recovered=$$?; \
	verdict=0; wait $$base || verdict=$$?; \
	own_status=0; wait $$own || own_status=$$?; \
	echo "Base:"; tail -n 3 $(CHECKS)/signoff_base.txt; \
	echo "Own checks:"; grep -E "^(PASS|FAIL|      )" $(CHECKS)/own_checks.txt; \
	echo "Views: exit $$views_status, see $(CHECKS)/views.txt"; \
	exit $$(( verdict || recovered || own_status || views_status ))

own-checks: $(RECOVERED).gds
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

include flow/ci.mk
