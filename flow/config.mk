# ----------------------------------------------------------------------
# config.mk  Layout settings of the search engine by stage
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------

export DESIGN_NAME     = coltsfoot
export PLATFORM_DIR    = $(FLOW_HOME)/platforms/asap7
export NETLIST        ?= build/synth/coltsfoot.v
export SDC_FILE       ?= constraints/flow.sdc
export FUNC_SDC       ?= constraints/func.sdc
export DESIGN_JSON    ?= design.json
export PNR_DIR        ?= build/pnr
export VT_TAGS         = L R SL
export THREADS         = 8

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Outline height H in um. The width is 2H and the lower-right quarter
# is the notch for the receive FFT. H is a multiple of two rows (0.54)
# so that the notch corner falls on a row and a site.
export OUTLINE_HEIGHT ?= 144.72
export CORE_MARGIN     = 1.08
export SITE            = asap7sc7p5t

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Channel between two macros whose pins face each other, and the gap
# in front of a macro whose pins face open logic
export MACRO_CHANNEL   = 10.8
export MACRO_FRONT     = 5.4
export MACRO_ROW_HALO  = 1.08

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

export PIN_LAYER_HOR   = M4
export PIN_LAYER_VER   = M5
# An abstract whose pins are copied, shape for shape, in place of the
# placement below (flow/pins.tcl). Release 1.0 places its own.
export PIN_SOURCE     ?=

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

# M8 and M9 carry the grid alone, so their 2 um straps (the layers'
# widest) repeat every 7.2 um. At 21.6 um the drop from the bumps was
# 3.7% on VDD at a tone macro.
export GRID_M7_PITCH   = 10.8
export GRID_TOP_PITCH  = 7.2

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

export SCAN_CHAINS     = 16
export SCAN_BALANCE    = 0.05

# Clock gating throughout, read as this share of the flip-flops behind
# a gate at the least
export MIN_GATED_SHARE = 0.95

# ----------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------

export PLACE_DENSITY   = 0.70
export SETUP_MARGIN    = 0
export HOLD_MARGIN     = 10
export MAX_UTILIZATION = 80

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

export CTS_BUFFERS          = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 24
export CTS_CLUSTER_DIAMETER = 40
export SRAM_CLOCK_GATE      = ICGx4_ASAP7_75t_L

# The router's own bound on skew is added to CTS_ARGS where its tools
# are named.
export CTS_ARGS            ?=

# The tree is bounded to 30 ps. The clock report reads the routed
# arrivals with the 5% late derate, and allows 5 ps more for it.
export CLOCK_SKEW_BOUND     = 35

# The ECO stage delays leaf buffers whose registers all arrive more than
# this many ps before the latest register, by one buffer each.
export CLOCK_TRIM_SPREAD    = 32
export CLOCK_TRIM_BUFFER    = BUFx4f_ASAP7_75t_L

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

export SIGNAL_LAYERS   = M2-M7
export CLOCK_LAYERS    = M4-M7
export GRT_ADJUSTMENT  = 0.25
# Fill of every threshold voltage, so that each cell's implant meets its own
export FILL_CELLS      = DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* \
                         DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* \
                         FILLERxp5_ASAP7_75t_*

# ----------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------

# make GRADE=1536 runs every target on the 1,536 MHz grade, whose
# settings and folders follow and replace the ones above.
ifneq ($(GRADE),)
include flow/config_$(GRADE).mk
endif
