# ----------------------------------------------------------------------------
# config.mk
# ORFS synthesis settings for taupo_dtm
# ----------------------------------------------------------------------------

# ==== Design ====

export DESIGN_NAME            = taupo_dtm
export DESIGN_NICKNAME        = taupo_dtm
export PLATFORM               = asap7

RTL_DIR                      ?= rtl
export VERILOG_FILES          = $(sort $(wildcard $(RTL_DIR)/*.v))
export SDC_FILE               = constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889

# ==== SRAM macros ====

export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
                                $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# ==== Synthesis ====

# The first flavour also gives the flip-flops, ties and taps.
ASAP7_USE_VT                 ?= RVT LVT SLVT
export ASAP7_USE_VT
export CORNER                 = WC

# ABC maps the adders rather than the stock map (FAx1, HAxp5), and the
# hierarchy is kept, since a flat netlist placed 50 ps slower.
export ADDER_MAP_FILE        :=
SYNTH_ARGS                   ?= -noabc
export SYNTH_ARGS
ABC_AREA                     ?= 0
export ABC_AREA
SYNTH_HIERARCHICAL           ?= 1
export SYNTH_HIERARCHICAL
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ==== Routing ====

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
