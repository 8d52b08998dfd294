# -----------------------------------------------------------------------------
# koloa_thp_sq.mk    Product settings of the square derivative
# -----------------------------------------------------------------------------

# The RTL of release 2.0 in a square outline at 62% starting utilization,
# frozen from release 2.0's synthesized cells, built against the 140 MHz
# grade and signed off at 140 MHz only (Koloa-THP Specification, section
# 10.7, Square derivative)
PRODUCT_BUILD     = $(BUILD_DIR)/koloa_thp_sq
PRODUCT_GRADES    = 140
LAYOUT_GRADE      = 140
FROZEN_CORE      ?= 1492.32 1489.32
FLOW_SDC         ?= $(PROJECT_DIR)/constraints/koloa_thp_sq_flow.sdc
MARGINS_MK        = flow/sq/margins.mk

# The tree aims at 0.13 ns, 0.02 ns under the clock-path limit of 0.15 ns:
# the denser placement loads the leaves more than release 2.0's, which
# reached 0.144 ns aiming at the limit itself
CTS_SLEW_AIM      = 0.13

# Floorplan files
MACRO_PLACE_TCL   = flow/sq/macro_place.tcl
MACRO_PLACES     ?= flow/sq/macro_places.csv
PIN_PLACE_TCL     = flow/sq/pin_place.tcl
PIN_PLACES       ?= flow/sq/pin_places.csv
SPARE_GRID        = flow/sq/spare_grid.py
SPARE_PLACES     ?= flow/sq/spare_places.csv
FLOORPLAN_GROWN   = 0.6400
FLOORPLAN_TARGETS = flow/sq/floorplan_targets.json

# Hand-off views and their checks
VIEW_NAME         = koloa_thp_sq
LEF_REFERENCE     = tests/cases/checks/koloa_thp_sq_abstract.lef
LAYOUT_PICTURE    = runs/layout_sq.png
ROUTED_PICTURE    = runs/routed_sq.png
