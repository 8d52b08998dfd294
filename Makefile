# -----------------------------------------------------------------------------
# Makefile    Build, layout and checks of the koloa_thp block
# -----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN      := koloa_thp
PROJECT_DIR := $(abspath .)
BUILD_DIR   := $(shell mkdir -p build && cd build && pwd -P)
THREADS     ?= 6
ROT_MACS    ?= 2

# Product: koloa_thp, release 2.0 at both grades on one layout, or the square
# derivative koloa_thp_sq. Each has its own outline, floorplan files, flow
# constraints, setup margin and build folder (flow/products).
PRODUCT     ?= koloa_thp
include flow/products/$(PRODUCT).mk

include tools/tools.mk

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

RTL_FILELIST ?= rtl/files.f
RTL_FILES     = $(abspath $(shell sed -e 's://.*::' -e 's:#.*::' $(RTL_FILELIST)))
COMMON_SDC    = $(PROJECT_DIR)/constraints/koloa_thp_common.sdc
FUNC_140_SDC  = $(PROJECT_DIR)/constraints/koloa_thp_func.sdc
SHIFT_140_SDC = $(PROJECT_DIR)/constraints/koloa_thp_shift.sdc
FUNC_160_SDC  = $(PROJECT_DIR)/constraints/koloa_thp_160_func.sdc
SHIFT_160_SDC = $(PROJECT_DIR)/constraints/koloa_thp_160_shift.sdc
CAPTURE_140_SDC = $(PROJECT_DIR)/constraints/koloa_thp_capture.sdc
CAPTURE_160_SDC = $(PROJECT_DIR)/constraints/koloa_thp_160_capture.sdc

# Speed grade of sign-off and the own checks: 140 (koloa_thp) or 160
# (koloa_thp_160). Both judge the same layout; the grade picks the periods.
# The derivative has the 140 MHz grade only.
GRADE        ?= 140
CORE_PERIOD_140 = 7.142
CORE_PERIOD_160 = 6.25
CORE_PERIOD   = $(CORE_PERIOD_$(GRADE))
GRADE_SUFFIX  = $(if $(filter 140,$(GRADE)),,_$(GRADE))
FUNC_SDC      = $(FUNC_$(GRADE)_SDC)
SHIFT_SDC     = $(SHIFT_$(GRADE)_SDC)
CAPTURE_SDC   = $(CAPTURE_$(GRADE)_SDC)
# Release 2.0 is built against the 160 MHz grade, the derivative against
# 140 MHz: synthesis and the layout flow take the periods of the product's
# layout grade, which its flow constraints also source
LAYOUT_FUNC_SDC = $(FUNC_$(LAYOUT_GRADE)_SDC)
SDC_FILES     = $(FLOW_SDC) $(COMMON_SDC) $(FUNC_140_SDC) $(SHIFT_140_SDC) $(FUNC_160_SDC) $(SHIFT_160_SDC) \
                $(CAPTURE_140_SDC) $(CAPTURE_160_SDC)
SIGNOFF_TOML  = signoff/$(VIEW_NAME)$(GRADE_SUFFIX).toml

# -----------------------------------------------------------------------------
# Kit and cell list
# -----------------------------------------------------------------------------

PLATFORM_DIR  = $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF      = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF      = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM          = RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_LEF      = $(SRAM_DIR)/lef/$(SRAM).lef
SRAM_SLOW_LIB = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

CELLLIST_DIR ?= $(BUILD_DIR)/celllist
SLOW_LIB      = $(CELLLIST_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
DONT_USE      = $(CELLLIST_DIR)/dont_use.txt
CELLLIST      = $(DONT_USE) $(SLOW_LIB) \
                $(CELLLIST_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(CELLLIST_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib

KIT_FILES     = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(SRAM_SLOW_LIB)

$(DONT_USE): scripts/cell_list.py
	python3 scripts/cell_list.py write $(CELLLIST_DIR)

celllist: $(DONT_USE)

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage runs again on new content and not on new dates.
# $(call stamp,FILES,SETTINGS)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

FORCE:

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Synthesized and placed netlists and the signed-off GDS and DEF stand in the
# results folder, where sign-off reads them, and the hand-off views in a
# folder of their own
FLOW_DIR     = $(PRODUCT_BUILD)/flow
RESULTS_DIR  = $(FLOW_DIR)/results
HANDOFF_DIR  = $(PRODUCT_BUILD)/handoff
SYNTH_DIR    = $(FLOW_DIR)/synth_rot$(ROT_MACS)
NETLIST      = $(SYNTH_DIR)/netlist.v

$(SYNTH_DIR)/inputs.sha: $(CELLLIST) FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) $(CELLLIST) $(KIT_FILES) tools/synth.tcl tools/tools.mk,\
	  ROT_MACS=$(ROT_MACS))

# Synthesis and the equivalence reference read one copy of the sources, so
# that an edit during a run cannot set them apart
SYNTH_RTL    = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/rtl && mkdir -p $(SYNTH_DIR)/rtl && cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	$(call synthesize,$(SYNTH_DIR),$(ROT_MACS))
	python3 scripts/cell_list.py netlist $@
	mkdir -p $(RESULTS_DIR) && cp $@ $(RESULTS_DIR)/1_synth_rot$(ROT_MACS).v

synth: $(NETLIST)

# Logic cells at both rotation settings, buffers and ties aside
synth-count:
	$(MAKE) synth ROT_MACS=1
	$(MAKE) synth ROT_MACS=2
	python3 flow/cell_count.py $(FLOW_DIR)/synth_rot1/netlist.v $(FLOW_DIR)/synth_rot2/netlist.v

# -----------------------------------------------------------------------------
# Floorplan and placement
# -----------------------------------------------------------------------------

ORFS_DIR     = $(FLOW_DIR)/orfs
RESULTS      = $(ORFS_DIR)/results/ihp-sg13g2/$(DESIGN)/base
REPORTS      = $(ORFS_DIR)/reports/ihp-sg13g2/$(DESIGN)/base
LOGS         = $(ORFS_DIR)/logs/ihp-sg13g2/$(DESIGN)/base
FLOORPLAN_MK = $(FLOW_DIR)/floorplan.mk

# The product's frozen core (FROZEN_CORE): release 2.0's was fixed at the RTL
# freeze (d2e3090), the derivative's from release 2.0's synthesized cells. An
# empty value sizes the core from the synthesized area, as before the freeze.
PLACED_DIR   = $(FLOW_DIR)/placed

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(ORFS_DIR) \
       PROJECT_DIR=$(PROJECT_DIR) CELLLIST_DIR=$(CELLLIST_DIR) \
       FLOORPLAN_MK=$(FLOORPLAN_MK) LAYOUT_SDC=$(FLOW_SDC) NUM_CORES=$(THREADS) \
       OPENROAD_EXE=$(PNR_EXE) $(PRODUCT_LAYOUT)

# Floorplan files and setup margin of the product, passed to the flow
PRODUCT_LAYOUT = MACRO_PLACEMENT_TCL=$(PROJECT_DIR)/$(MACRO_PLACE_TCL) \
                 POST_MACRO_PLACE_TCL=$(PROJECT_DIR)/$(PIN_PLACE_TCL) \
                 PIN_PLACES=$(if $(PIN_PLACES),$(abspath $(PIN_PLACES))) \
                 SPARE_PLACES=$(abspath $(SPARE_PLACES)) MARGINS_MK=$(PROJECT_DIR)/$(MARGINS_MK) \
                 $(if $(MACRO_PLACES),MACRO_PLACES=$(abspath $(MACRO_PLACES))) \
                 $(if $(CTS_SLEW_AIM),CTS_SLEW_AIM=$(CTS_SLEW_AIM)) \
                 $(if $(SRAM_BUF_DISTANCE),SRAM_BUF_DISTANCE=$(SRAM_BUF_DISTANCE))

FLOORPLAN_INPUTS = $(NETLIST) $(SDC_FILES) $(CELLLIST) $(KIT_FILES) flow/config.mk flow/floorplan.py \
                   flow/make_tracks.tcl flow/scan_swap.tcl flow/macro_place.tcl $(MACRO_PLACE_TCL) \
                   flow/pin_place.tcl $(PIN_PLACE_TCL) flow/pin_list.py $(PIN_PLACES) $(MACRO_PLACES) \
                   flow/tapcell.tcl flow/pdn.tcl $(MARGINS_MK) flow/products/$(PRODUCT).mk \
                   flow/spare_keep.tcl flow/spare_place.tcl $(SPARE_PLACES)

$(FLOW_DIR)/floorplan.sha: $(NETLIST) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),FROZEN_CORE=$(FROZEN_CORE) $(PRODUCT_LAYOUT))

$(FLOW_DIR)/floorplan.done: $(FLOW_DIR)/floorplan.sha
	python3 flow/floorplan.py --netlist $(NETLIST) --liberty $(SLOW_LIB) \
	  --macro-lef $(SRAM_LEF) --out $(FLOORPLAN_MK) $(if $(FROZEN_CORE),--core $(FROZEN_CORE))
	rm -rf $(ORFS_DIR) && mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(FLOW_SDC)" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	touch $@

PLACE_INPUTS = $(FLOW_DIR)/floorplan.sha flow/config.mk flow/scan_stitch.tcl \
               flow/place_repair.tcl flow/write_views.tcl

$(FLOW_DIR)/place.sha: $(FLOW_DIR)/floorplan.done FORCE
	$(call stamp,$(PLACE_INPUTS))

$(FLOW_DIR)/place.done: $(FLOW_DIR)/place.sha
	rm -f $(RESULTS)/3_*
	$(ORFS) do-place
	mkdir -p $(PLACED_DIR)
	VIEW_DB=$(RESULTS)/3_place.odb VIEW_OUT=$(PLACED_DIR) $(PNR_RUN) flow/write_views.tcl \
	  > $(PLACED_DIR)/write_views.log 2>&1
	cp $(REPORTS)/scan_chains.txt $(PLACED_DIR)/
	mkdir -p $(RESULTS_DIR)
	cp $(NETLIST) $(RESULTS_DIR)/1_synth.v
	cp $(PLACED_DIR)/placed.def $(RESULTS_DIR)/3_place.def
	cp $(PLACED_DIR)/placed.v $(RESULTS_DIR)/3_place.v
	touch $@

floorplan: $(FLOW_DIR)/floorplan.done
place: $(FLOW_DIR)/place.done

# -----------------------------------------------------------------------------
# Checks of the placed design
# -----------------------------------------------------------------------------

CHECK_DIR = $(FLOW_DIR)/checks

# Unconstrained endpoints, unmatched constraints, macros and supplies
check-place: $(FLOW_DIR)/place.done
	@mkdir -p $(CHECK_DIR)
	CHECK_LIBS="$(SLOW_LIB) $(SRAM_SLOW_LIB)" CHECK_DB=$(RESULTS)/3_place.odb \
	CHECK_SDC=$(FLOW_SDC) CHECK_OUT=$(CHECK_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) flow/check_place.tcl > $(CHECK_DIR)/check_place.log 2>&1 \
	  || { tail -25 $(CHECK_DIR)/check_place.log; exit 1; }
	@tail -1 $(CHECK_DIR)/check_place.log
	python3 scripts/cell_list.py netlist $(PLACED_DIR)/placed.v

# The same checks must reject a copy with an SRAM on its partner, a register
# off its ground, an unconstrained output and a constraint on no port
check-place-fails: $(FLOW_DIR)/place.done
	@rm -rf $(CHECK_DIR)/broken && mkdir -p $(CHECK_DIR)/broken/sdc
	cp $(SDC_FILES) $(CHECK_DIR)/broken/sdc/
	echo 'unset_output_delay -clock core_clk [get_ports {ifft_data[0]}]' \
	  >> $(CHECK_DIR)/broken/sdc/$(notdir $(FLOW_SDC))
	echo 'set_false_path -hold -from [get_ports no_such_port]' \
	  >> $(CHECK_DIR)/broken/sdc/$(notdir $(FLOW_SDC))
	BREAK_DB=$(RESULTS)/3_place.odb BREAK_OUT=$(CHECK_DIR)/broken/3_place.odb \
	  $(PNR_RUN) flow/break_place.tcl > $(CHECK_DIR)/broken/break_place.log 2>&1
	CHECK_LIBS="$(SLOW_LIB) $(SRAM_SLOW_LIB)" CHECK_DB=$(CHECK_DIR)/broken/3_place.odb \
	CHECK_SDC=$(CHECK_DIR)/broken/sdc/$(notdir $(FLOW_SDC)) CHECK_OUT=$(CHECK_DIR)/broken \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) flow/check_place.tcl > $(CHECK_DIR)/broken/check_place.log 2>&1; \
	  status=$$?; grep -A20 'check_place:' $(CHECK_DIR)/broken/check_place.log | head -12; \
	  test $$status -ne 0 || { echo "check_place.tcl passed a broken layout"; exit 1; }
	@for fault in 'constraint matches nothing' 'constraint gaps' 'overlap' 'not fixed' \
	              'is not on a GROUND net'; do \
	  grep -q "$$fault" $(CHECK_DIR)/broken/check_place.txt \
	    || { echo "check_place.tcl missed: $$fault"; exit 1; }; done

FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --lef $(CELL_LEF) --lef $(SRAM_LEF) \
                  --floorplan $(FLOORPLAN_MK) --config flow/config.mk \
                  --chains $(PLACED_DIR)/scan_chains.txt --targets $(FLOORPLAN_TARGETS) \
                  $(if $(FROZEN_CORE),--frozen-core $(FROZEN_CORE))

# Floorplan and scan targets
check-floorplan: $(FLOW_DIR)/place.done
	$(FLOORPLAN_CHECK) $(PLACED_DIR)/placed.def

# The same check must reject a copy with one SRAM turned and one pin moved
# along its edge, a copy with the estimate pair 20 um north of its listed
# place, and a floorplan whose logic has grown past the product's starting
# utilization (FLOORPLAN_GROWN)
check-floorplan-fails: $(FLOW_DIR)/place.done
	@mkdir -p $(CHECK_DIR)
	sed -E -e '/^    - u_rot0a\.u_macro /s/\) N ;/) FS ;/' \
	       -e '/^    - sym_data\[0\] /,/;/s/FIXED \( ([0-9]+) [0-9]+ \)/FIXED ( \1 900000 )/' \
	  $(PLACED_DIR)/placed.def > $(CHECK_DIR)/placed_broken.def
	if $(FLOORPLAN_CHECK) $(CHECK_DIR)/placed_broken.def | tee $(CHECK_DIR)/placed_broken.log; then \
	  echo "check_floorplan.py passed a broken floorplan"; exit 1; fi
	@for fault in 'u_rot0a\.u_macro is placed FS, its pin edge must face' 'west edge order differs' \
	              'symbol pins at .* are not opposite'; do \
	  grep -q "$$fault" $(CHECK_DIR)/placed_broken.log \
	    || { echo "check_floorplan.py missed: $$fault"; exit 1; }; done
	awk '/^    - u_est[01]\.u_macro /{ $$8 += 20000; $$0 = "    " $$0 } 1' \
	  $(PLACED_DIR)/placed.def > $(CHECK_DIR)/placed_moved.def
	if $(FLOORPLAN_CHECK) $(CHECK_DIR)/placed_moved.def | tee $(CHECK_DIR)/placed_moved.log; then \
	  echo "check_floorplan.py passed SRAMs off their listed places"; exit 1; fi
	grep 'u_est0\.u_macro is at .* not at its place' $(CHECK_DIR)/placed_moved.log
	sed -E 's/^# utilization( *)= .*/# utilization\1= $(FLOORPLAN_GROWN)/' $(FLOORPLAN_MK) > $(CHECK_DIR)/floorplan_grown.mk
	if $(FLOORPLAN_CHECK:$(FLOORPLAN_MK)=$(CHECK_DIR)/floorplan_grown.mk) $(PLACED_DIR)/placed.def \
	     > $(CHECK_DIR)/floorplan_grown.log; then \
	  echo "check_floorplan.py passed logic grown past the frozen outline"; exit 1; fi
	grep 'starting utilization .* is over .* in the frozen outline' $(CHECK_DIR)/floorplan_grown.log

# Setup at the slow corner, from the flow constraints with placement parasitics
TIMING_DIR = $(FLOW_DIR)/timing

timing: $(FLOW_DIR)/place.done
	@mkdir -p $(TIMING_DIR)
	TIMING_LIBS="$(SLOW_LIB) $(SRAM_SLOW_LIB)" TIMING_DB=$(RESULTS)/3_place.odb \
	TIMING_SDC=$(FLOW_SDC) TIMING_OUT=$(TIMING_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) flow/report_timing.tcl > $(TIMING_DIR)/report_timing.log 2>&1
	@cat $(TIMING_DIR)/summary.txt

# Congestion of the placed design at global route, outside CI
ROUTE_DIR = $(FLOW_DIR)/route_check

route-check: $(FLOW_DIR)/place.done
	@mkdir -p $(ROUTE_DIR)
	ROUTE_LIBS="$(SLOW_LIB) $(SRAM_SLOW_LIB)" ROUTE_DB=$(RESULTS)/3_place.odb \
	ROUTE_SDC=$(FLOW_SDC) ROUTE_OUT=$(ROUTE_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) flow/route_check.tcl > $(ROUTE_DIR)/route_check.log 2>&1 \
	  || { tail -20 $(ROUTE_DIR)/route_check.log; exit 1; }
	@grep -i 'overflow' $(ROUTE_DIR)/route_check.log | tail -3

# Static IR drop at the slow corner supply, outside CI
IR_DIR = $(FLOW_DIR)/ir_check

ir-check: $(FLOW_DIR)/place.done
	@mkdir -p $(IR_DIR)
	IR_LIBS="$(SLOW_LIB) $(SRAM_SLOW_LIB)" IR_DB=$(RESULTS)/3_place.odb IR_SDC=$(FLOW_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) flow/ir_check.tcl > $(IR_DIR)/ir_check.log 2>&1 \
	  || { tail -20 $(IR_DIR)/ir_check.log; exit 1; }
	@grep -E 'Net |Total power|Worstcase IR|Percentage' $(IR_DIR)/ir_check.log

# -----------------------------------------------------------------------------
# Equivalence and early sign-off
# -----------------------------------------------------------------------------

EQUIV_DIR = $(FLOW_DIR)/equiv

equiv: $(FLOW_DIR)/place.done
	$(call equivalence,$(EQUIV_DIR),$(PLACED_DIR)/placed.v,$(SYNTH_DIR))

early: $(FLOW_DIR)/place.done
	$(foreach grade,$(PRODUCT_GRADES),signoff run -j $(THREADS) \
	  signoff/$(VIEW_NAME)$(if $(filter 140,$(grade)),,_$(grade)).toml --early $(PLACED_DIR)/placed.def \
	  --out $(FLOW_DIR)/early$(if $(filter 140,$(grade)),,_$(grade)) &&) true

# -----------------------------------------------------------------------------
# Layout picture
# -----------------------------------------------------------------------------

# The drawing is cut to 32 colours to keep the committed picture small
picture: $(FLOW_DIR)/place.done
	QT_QPA_PLATFORM=offscreen IMAGE_TECH_LEF=$(TECH_LEF) IMAGE_LEFS="$(CELL_LEF) $(SRAM_LEF)" \
	IMAGE_DEF=$(PLACED_DIR)/placed.def IMAGE_OUT=$(PLACED_DIR)/layout.png \
	  openroad -no_splash -exit flow/layout_image.tcl > $(FLOW_DIR)/picture.log 2>&1
	convert $(PLACED_DIR)/layout.png +dither -colors 32 $(LAYOUT_PICTURE)
	@ls -l $(LAYOUT_PICTURE)

# -----------------------------------------------------------------------------
# Unit benches
# -----------------------------------------------------------------------------

UNIT_DIR = $(BUILD_DIR)/unit

unit-infra:
	UNIT_BUILD=$(UNIT_DIR)/infra SIM_RUN="$(SIM_RUN)" tests/unit/infra/run.sh all

unit-datapath:
	UNIT_BUILD=$(UNIT_DIR)/datapath SIM_RUN="$(SIM_RUN)" tests/unit/datapath/run.sh all

unit-factor:
	$(MAKE) -C tests/unit/factor all SIM_RUN="$(SIM_RUN)"

unit-regs:
	$(call simulate,$(UNIT_DIR)/regs/tb_regs.log,tb_regs,-f tests/unit/regs/files.f)

unit-smoke:
	$(call simulate,$(UNIT_DIR)/regs/tb_top_smoke.log,tb_top_smoke,\
	  $(SIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SIM_SRAM)/$(SRAM).v \
	  -f tests/unit/regs/smoke.f)

unit: unit-infra unit-datapath unit-factor unit-regs unit-smoke unit-mbist

# The committed spare places and spare-set RTL are what the product's
# generator writes from its frozen core and macro places
SPARE_GRID_DIR = $(PRODUCT_BUILD)/spare_grid

spare-grid:
	@mkdir -p $(SPARE_GRID_DIR)
	python3 $(SPARE_GRID) --macro-lef $(SRAM_LEF) --csv $(SPARE_GRID_DIR)/spare_places.csv \
	  --rtl $(SPARE_GRID_DIR)/thp_spare_set.sv $(if $(MACRO_PLACES),--macro-places $(MACRO_PLACES))
	cmp $(SPARE_PLACES) $(SPARE_GRID_DIR)/spare_places.csv
	cmp rtl/thp_spare_set.sv $(SPARE_GRID_DIR)/thp_spare_set.sv

check-cell-list:
	mkdir -p $(BUILD_DIR)/cell_list_test
	sh tests/unit/cell_list/test_cell_list.sh $(BUILD_DIR)/cell_list_test

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci-flow: check-place check-place-fails check-floorplan check-floorplan-fails equiv early

# Bench, mutants and coverage run once, with the 140 MHz description; the
# lock and the design description are checked for both grades and for the
# square derivative
ci-signoff: celllist
	signoff run -j $(THREADS) signoff/koloa_thp.toml --only lock,design,bench,mutants,coverage \
	  --out $(BUILD_DIR)/ci/function
	signoff run -j $(THREADS) signoff/koloa_thp_160.toml --only lock,design \
	  --out $(BUILD_DIR)/ci/function_160
	signoff run -j $(THREADS) signoff/koloa_thp_sq.toml --only lock,design \
	  --out $(BUILD_DIR)/ci/function_sq

ci: ci-signoff unit check-cell-list ci-flow

.PHONY: celllist synth synth-count floorplan place check-place check-floorplan \
        check-place-fails check-floorplan-fails timing route-check ir-check equiv early picture unit unit-infra unit-datapath \
        unit-factor unit-regs unit-smoke spare-grid check-cell-list ci-flow ci-signoff ci FORCE
include flow/backend.mk
include scripts/checks.mk
include scripts/reports.mk
include scripts/atpg.mk
include scripts/stil.mk
include scripts/patterns.mk
include scripts/mbist_gate.mk
include tests/unit/mbist/mbist.mk
