# -----------------------------------------------------------------------------
# koloa_thp.mk    Product settings of release 2.0
# -----------------------------------------------------------------------------

# One layout in the 1.6:1 outline frozen at the RTL freeze (d2e3090), built
# against the 160 MHz grade and signed off at 140 and 160 MHz
PRODUCT_BUILD     = $(BUILD_DIR)
PRODUCT_GRADES    = 140 160
LAYOUT_GRADE      = 160
FROZEN_CORE      ?= 1280.64 2067.66
FLOW_SDC         ?= $(PROJECT_DIR)/constraints/koloa_thp_flow.sdc
MARGINS_MK        = flow/margins.mk

# The SRAM branch's nets are at most 250 um long (flow/post_cts.tcl): along
# the column of five pairs one buffer drove four of them over 600 um and
# ended at 0.179 ns of clock-path slew at the slow corner (run record
# Release 2.3 Clock-Path Slew)
SRAM_BUF_DISTANCE = 250

# Floorplan files
MACRO_PLACE_TCL   = flow/macro_place.tcl
PIN_PLACE_TCL     = flow/pin_place.tcl
PIN_PLACES        = flow/pin_places.csv
SPARE_GRID        = flow/spare_grid.py
SPARE_PLACES      = flow/spare_places.csv
FLOORPLAN_GROWN   = 0.5400
FLOORPLAN_TARGETS = flow/floorplan_targets.json

# Hand-off views and their checks
VIEW_NAME         = koloa_thp
LEF_REFERENCE     = tests/cases/checks/release_1_2_abstract.lef
LAYOUT_PICTURE    = runs/layout.png
ROUTED_PICTURE    = runs/routed.png
