# =============================================================================
# config.mk    Layout settings of the motion estimator
# =============================================================================

export DESIGN_NAME     = gme
export DESIGN_NICKNAME = gme
export PLATFORM        = ihp-sg13g2

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LANES       ?= 4

export NUM_CORES = 8

# -----------------------------------------------------------------------------
# Netlist and constraints
# -----------------------------------------------------------------------------

# The layout times the functional mode with scan_en free, so that the shift
# paths get hold repair too.
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE      = $(PROJECT_DIR)/flow/layout.sdc
export GME_SDC_FILE  = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Macros and corners
# -----------------------------------------------------------------------------

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS   = RM_IHPSG13_1P_512x64_c2_bm_bist \
           RM_IHPSG13_1P_256x16_c2_bm_bist \
           RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS  = $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Core width and height in um for each lane count, at 4:1 and 62% of the core
# for cells and macros; flow/README.rst derives them.
CORE_SIZE_4 = 4954.08 1220.94
CORE_SIZE_5 = 5181.12 1277.64
CORE_SIZE_6 = 5407.68 1334.34

CORE_WIDTH  = $(word 1,$(CORE_SIZE_$(LANES)))
CORE_HEIGHT = $(word 2,$(CORE_SIZE_$(LANES)))
DIE_MARGIN_X = 10.08
DIE_MARGIN_Y = 11.34

export DIE_AREA  := 0 0 $(shell echo "$(CORE_WIDTH) + 2 * $(DIE_MARGIN_X)" | bc) \
                        $(shell echo "$(CORE_HEIGHT) + 2 * $(DIE_MARGIN_Y)" | bc)
export CORE_AREA := $(DIE_MARGIN_X) $(DIE_MARGIN_Y) \
                    $(shell echo "$(CORE_WIDTH) + $(DIE_MARGIN_X)" | bc) \
                    $(shell echo "$(CORE_HEIGHT) + $(DIE_MARGIN_Y)" | bc)

# The macro strips leave a gap at their centre for the stream pins, whose
# places flow/pins.tcl takes from flow/pins.txt.
export STREAM_PIN_GAP = 200

export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL         = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL    = $(PROJECT_DIR)/flow/scan_flops.tcl
export MACRO_PLACEMENT_TCL   = $(PROJECT_DIR)/flow/macros.tcl
export POST_MACRO_PLACE_TCL  = $(PROJECT_DIR)/flow/regions.tcl
export TAPCELL_TCL           = $(PROJECT_DIR)/flow/rows.tcl
export PDN_TCL               = $(PROJECT_DIR)/flow/power_grid.tcl

# Metal fill on Metal2 to TopMetal1 after routing, by flow/fill.json, for the
# kit's density rules. TopMetal2 belongs to the chip and gets none.
export USE_FILL = 1

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# -----------------------------------------------------------------------------
# Wire estimates and margins
# -----------------------------------------------------------------------------

# Estimates follow the extracted wires and sign-off's corner scaling, and
# every setup repair aims 0.1 ns above zero for the scatter that remains
# between global and detailed routes (runs/closure_2.rst).
# The flow erases its own margin variable outside the routing stages, so the
# hooks read a copy.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/wire_rc.tcl
export GME_SETUP_MARGIN      = 0.1
export SETUP_SLACK_MARGIN    = $(GME_SETUP_MARGIN)

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place.tcl
export CAPTURE_REGISTERS_TCL = $(PROJECT_DIR)/flow/capture_registers.tcl
export SCAN_CHAINS_TCL       = $(PROJECT_DIR)/flow/scan_chains.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/placement.tcl

# Spare-cell clusters for metal-only changes, fixed after global placement
export SPARE_CELLS_TCL       = $(PROJECT_DIR)/flow/spare_cells.tcl

# The cells' own slew limit of 2.5 ns lets long wires hang on weak drivers,
# so repair holds slew to 30% and load to 60% of the library's limits.
export SLEW_MARGIN = 70
export CAP_MARGIN  = 40

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The constraints are read again once the tree is built, so that port delays
# count from the mean clock arrival, and timing is repaired after that.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/clock_tree_macros.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/clock_tree.tcl

# The cells' fanout limit of 8 binds the clock tree's leaves too.
export CTS_CLUSTER_SIZE = 8

# clk enters at the west edge and reaches the east end over 5 mm, so the
# trunk's buffers stand far apart. At the tool's least distance of 151 um
# the tree was 54 cells deep with 3.5 to 4.1 ns of insertion delay.
export CTS_BUF_DISTANCE = 350

# Hold into the macros' inputs needs margin at the slow corner.
export HOLD_SLACK_MARGIN = 0.1
