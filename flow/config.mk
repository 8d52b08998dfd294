# -----------------------------------------------------------------------------
# config.mk    Layout settings of koloa_thp for the ORFS flow
# -----------------------------------------------------------------------------

export DESIGN_NAME     = koloa_thp
export DESIGN_NICKNAME = koloa_thp
export PLATFORM        = ihp-sg13g2

FLOW_SCRIPTS   = $(PROJECT_DIR)/flow
export LAYOUT_SDC ?= $(PROJECT_DIR)/constraints/koloa_thp_flow.sdc
SRAM           = RM_IHPSG13_1P_256x48_c2_bm_bist

# SRAM views come from the kit. The platform's copy of the slow Liberty gives
# max_capacitance in farads against a pF unit, which sets a limit of zero on
# every read data pin.
SRAM_DIR       = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Every stage reads the approved cell list: the filtered Liberty copies below
# and the dont-use list, which the platform extends with its own.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(CELLLIST_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES  = $(CELLLIST_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES       = $(CELLLIST_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export DONT_USE_CELLS  = $(shell cat $(CELLLIST_DIR)/dont_use.txt)

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM).gds

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Die and core come from the synthesized area (floorplan.py).
include $(FLOORPLAN_MK)

# The product's floorplan files come from the command line
# (flow/products); these are release 2.0's.

# Spare cells and revision ties: dont_touch from the start of the floorplan,
# placed and fixed with the rows (flow/spare_grid.py writes their places)
export SPARE_PLACES        = $(FLOW_SCRIPTS)/spare_places.csv

# Pins: every signal pin at its release 1.2 place (flow/pin_list.py wrote the
# list from that layout), so that a macro move leaves them where they are
export PIN_PLACES          = $(FLOW_SCRIPTS)/pin_places.csv
export MACRO_PLACES
export SPARE_PLACE_TCL     = $(FLOW_SCRIPTS)/spare_place.tcl
export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/spare_keep.tcl
export MAKE_TRACKS         = $(FLOW_SCRIPTS)/make_tracks.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_PLACE_HALO    = 0 0
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/pin_place.tcl
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl

export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Built against 6.25 ns, the netlist grew by 2% and the clock tree at a
# density of 0.60 came out with 1,328 buffers and 10.2 mW at 140 MHz, over
# the power bars of both grades. At 0.65 the registers sit closer, the tree
# has 1,170 buffers and shorter data wires switch less (run record Release
# 1.2 Layout at 160 MHz).
export PLACE_DENSITY          = 0.65
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(FLOW_SCRIPTS)/place_repair.tcl

export SKIP_REPORT_METRICS    = 0

# -----------------------------------------------------------------------------
# Clock tree and routing
# -----------------------------------------------------------------------------

# The SRAM clock pins are built as a branch of their own after the register
# tree, ahead of it by SRAM_CLOCK_LEAD at the slow corner (post_cts.tcl).
# The kit's fanout limit of 8 holds on clock nets too. The tree builder aims
# at the clock-path slew limit of the constraints. The tree is held to
# buffers, because the builder otherwise mixes in inverters once the
# placement or the clustering changes.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_LIST           = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export SKIP_CTS_REPAIR_TIMING = 1
export SRAM_CLOCK_ROOT_CELL   = sg13g2_buf_16

# A product may aim the register tree at a slew below the clock-path limit
# (CTS_SLEW_AIM, in ns), so that denser leaves keep room under it
ifneq ($(CTS_SLEW_AIM),)
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -buf_list {$(CTS_BUF_LIST)} \
                  -max_slew $(CTS_SLEW_AIM)
endif
export SRAM_CLUSTER_DIAMETER  = 400
export SRAM_BUF_DISTANCE
export SRAM_CLOCK_LEAD        = 1.0
export CLOCK_DELAY_CELL       = sg13g2_buf_4

# Hold into the SRAMs needs a margin at the slow corner. The layout is built
# against the 160 MHz grade (constraints/koloa_thp_flow.sdc). Setup repair
# after the tree and in the ECO (flow/eco.tcl) aims at that grade's bar, the
# +0.10 ns kept for later metal changes, with 0.05 ns for extraction
# (flow/margins.mk): with no
# margin, one placement left a 360 um net on a nor3_1 at +0.12 ns. The
# 140 MHz grade then has 0.892 ns more on every core path. Placement repair
# keeps no margin (place_repair.tcl).
MARGINS_MK ?= $(PROJECT_DIR)/flow/margins.mk
include $(MARGINS_MK)
export HOLD_SLACK_MARGIN      = 0.1
export SETUP_SLACK_MARGIN

export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_SCRIPTS)/route_layers.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Decap cells break rule M1.b, so the rows get plain fill cells only
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export USE_FILL               = 0
