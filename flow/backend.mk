# -----------------------------------------------------------------------------
# backend.mk    Clock tree, routing, ECO, hand-off views and sign-off
# -----------------------------------------------------------------------------

# The stages after placement run in a work folder of their own, seeded with
# the placed database and the netlist it was made from, so that synthesis
# and placement can be run again beside them.
LAYOUT_DIR      = $(BUILD_DIR)/backend
LAYOUT_WORK     = $(LAYOUT_DIR)/orfs
LAYOUT_RESULTS  = $(LAYOUT_WORK)/results/ihp-sg13g2/$(DESIGN)/base
LAYOUT_REPORTS  = $(LAYOUT_WORK)/reports/ihp-sg13g2/$(DESIGN)/base
LAYOUT_LOGS     = $(LAYOUT_WORK)/logs/ihp-sg13g2/$(DESIGN)/base
ECO_RESULTS     = $(LAYOUT_WORK)/results/ihp-sg13g2/$(DESIGN)/eco
LAYOUT_THREADS ?= 4

# Parasitics for the ECO and the clock figures come from the open extractor,
# as sign-off's do
EXTRACT_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)

# $(call extract,DEF,OUT_PREFIX,LOG)
define extract
	EXTRACT_DEF=$(1) EXTRACT_OUT=$(2) EXTRACT_LEFS="$(EXTRACT_LEFS)" \
	EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  openroad -no_splash -threads $(LAYOUT_THREADS) -exit flow/extract.tcl > $(3) 2>&1 \
	  || { tail -20 $(3); exit 1; }
endef

LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(LAYOUT_WORK) \
         PROJECT_DIR=$(PROJECT_DIR) CELLLIST_DIR=$(CELLLIST_DIR) \
         FLOORPLAN_MK=$(FLOORPLAN_MK) LAYOUT_SDC=$(FLOW_SDC) NUM_CORES=$(LAYOUT_THREADS) \
         OPENROAD_EXE=$(PNR_EXE)

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

CTS_INPUTS = $(RESULTS)/3_place.odb $(SDC_FILES) flow/config.mk flow/cts.tcl \
             flow/post_cts.tcl flow/clock_measure.tcl

$(LAYOUT_DIR)/cts.sha: $(FLOW_DIR)/place.done FORCE
	$(call stamp,$(CTS_INPUTS))

$(LAYOUT_DIR)/cts.done: $(LAYOUT_DIR)/cts.sha
	rm -rf $(LAYOUT_WORK) && mkdir -p $(LAYOUT_RESULTS)
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(LAYOUT_RESULTS)/
	$(LAYOUT) do-cts > $(LAYOUT_DIR)/cts.log 2>&1 || { tail -30 $(LAYOUT_DIR)/cts.log; exit 1; }
	@grep -h 'clock_figure\|FLW-095' $(LAYOUT_LOGS)/4_1_cts.log
	touch $@

# -----------------------------------------------------------------------------
# Routing and fill
# -----------------------------------------------------------------------------

ROUTE_INPUTS = $(LAYOUT_DIR)/cts.sha flow/route_layers.tcl

$(LAYOUT_DIR)/route.sha: $(LAYOUT_DIR)/cts.done FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(LAYOUT_DIR)/route.done: $(LAYOUT_DIR)/route.sha
	rm -f $(LAYOUT_RESULTS)/5_* $(LAYOUT_RESULTS)/6_*
	$(LAYOUT) do-route > $(LAYOUT_DIR)/route.log 2>&1 || { tail -30 $(LAYOUT_DIR)/route.log; exit 1; }
	touch $@

# -----------------------------------------------------------------------------
# Final database and GDS
# -----------------------------------------------------------------------------

$(LAYOUT_DIR)/final.done: $(LAYOUT_DIR)/route.done
	$(LAYOUT) do-finish do-gds > $(LAYOUT_DIR)/final.log 2>&1 || { tail -30 $(LAYOUT_DIR)/final.log; exit 1; }
	python3 scripts/cell_list.py netlist $(LAYOUT_RESULTS)/6_final.v
	touch $@

# -----------------------------------------------------------------------------
# ECO on the routed database
# -----------------------------------------------------------------------------

# The ECO edits a copy of the final database into the fill stage of its own
# variant, whose report and GDS steps then run as usual
ECO_INPUTS = $(LAYOUT_DIR)/route.sha flow/eco.tcl flow/extract.tcl flow/clock_measure.tcl

$(LAYOUT_DIR)/eco.sha: $(LAYOUT_DIR)/final.done FORCE
	$(call stamp,$(ECO_INPUTS))

$(LAYOUT_DIR)/eco.done: $(LAYOUT_DIR)/eco.sha
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	$(call extract,$(LAYOUT_RESULTS)/6_final.def,$(LAYOUT_DIR)/routed,$(LAYOUT_DIR)/extract_routed.log)
	ECO_DB=$(LAYOUT_RESULTS)/6_final.odb ECO_OUT=$(ECO_RESULTS) LAYOUT_SDC=$(FLOW_SDC) \
	ECO_SPEF=$(LAYOUT_DIR)/routed \
	CELLLIST_DIR=$(CELLLIST_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	  $(PNR_RUN) -threads $(LAYOUT_THREADS) flow/eco.tcl > $(LAYOUT_DIR)/eco.log 2>&1 || { tail -30 $(LAYOUT_DIR)/eco.log; exit 1; }
	$(LAYOUT) FLOW_VARIANT=eco do-6_report do-gds > $(LAYOUT_DIR)/eco_final.log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/eco_final.log; exit 1; }
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	python3 scripts/cell_list.py netlist $(ECO_RESULTS)/6_final.v
	touch $@

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# Views of the ECO database, written to the hand-off folder beside the
# synthesized netlist. The timing views come from a copy of the constraints
# without the boundary driver, which names the slow library and would be
# counted into every arc at the other corners.
VIEW_SDC_DIR = $(LAYOUT_DIR)/view_constraints
VIEW_CORNERS = slow typ fast

$(LAYOUT_DIR)/handoff.done: $(LAYOUT_DIR)/eco.done $(SDC_FILES) flow/handoff.tcl
	rm -rf $(VIEW_SDC_DIR) && mkdir -p $(VIEW_SDC_DIR) $(HANDOFF_DIR)
	cp $(SDC_FILES) $(VIEW_SDC_DIR)/
	sed -i '/^set_driving_cell/d' $(VIEW_SDC_DIR)/koloa_thp_common.sdc
	cp $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.def $(HANDOFF_DIR)/
	cp $(FUNC_SDC) $(HANDOFF_DIR)/$(DESIGN)_func.sdc
	cp $(SHIFT_SDC) $(HANDOFF_DIR)/$(DESIGN)_shift.sdc
	for corner in $(VIEW_CORNERS); do \
	  HANDOFF_DB=$(ECO_RESULTS)/6_final.odb HANDOFF_CORNER=$$corner HANDOFF_OUT=$(HANDOFF_DIR) \
	  HANDOFF_SDC=$(VIEW_SDC_DIR)/koloa_thp_func.sdc CELLLIST_DIR=$(CELLLIST_DIR) \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) $(PNR_RUN) -threads $(LAYOUT_THREADS) \
	    flow/handoff.tcl > $(LAYOUT_DIR)/handoff_$$corner.log 2>&1 \
	    || { tail -30 $(LAYOUT_DIR)/handoff_$$corner.log; exit 1; }; \
	done
	touch $@

handoff: $(LAYOUT_DIR)/handoff.done

# -----------------------------------------------------------------------------
# Sign-off run
# -----------------------------------------------------------------------------

SIGNOFF_OUT ?= $(LAYOUT_DIR)/signoff

# One whole run takes up to an hour and 31 GB, so only one may run at a time
signoff-run: $(LAYOUT_DIR)/handoff.done
	signoff run $(SIGNOFF_TOML) -j $(LAYOUT_THREADS) --out $(SIGNOFF_OUT) > $(LAYOUT_DIR)/signoff_run.log 2>&1; \
	  status=$$?; tail -60 $(LAYOUT_DIR)/signoff_run.log; exit $$status

# -----------------------------------------------------------------------------
# Layout picture of the routed design
# -----------------------------------------------------------------------------

routed-picture: $(LAYOUT_DIR)/eco.done
	QT_QPA_PLATFORM=offscreen IMAGE_TECH_LEF=$(TECH_LEF) IMAGE_LEFS="$(CELL_LEF) $(SRAM_LEF)" \
	IMAGE_DEF=$(ECO_RESULTS)/6_final.def IMAGE_OUT=$(LAYOUT_DIR)/routed.png \
	  openroad -no_splash -exit flow/layout_image.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	convert $(LAYOUT_DIR)/routed.png +dither -colors 32 runs/routed.png
	@ls -l runs/routed.png

cts: $(LAYOUT_DIR)/cts.done
route: $(LAYOUT_DIR)/route.done
final: $(LAYOUT_DIR)/final.done
eco: $(LAYOUT_DIR)/eco.done

.PHONY: cts route final eco handoff signoff-run routed-picture

# -----------------------------------------------------------------------------
# Clock and hold-buffer figures of the ECO database
# -----------------------------------------------------------------------------

clock-figures: $(LAYOUT_DIR)/eco.done
	$(call extract,$(ECO_RESULTS)/6_final.def,$(LAYOUT_DIR)/final,$(LAYOUT_DIR)/extract_final.log)
	REPORT_DB=$(ECO_RESULTS)/6_final.odb REPORT_SPEF=$(LAYOUT_DIR)/final \
	LAYOUT_SDC=$(FLOW_SDC) CELLLIST_DIR=$(CELLLIST_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	  $(PNR_RUN) -threads $(LAYOUT_THREADS) flow/clock_report.tcl > $(LAYOUT_DIR)/clock_figures.log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/clock_figures.log; exit 1; }
	@grep clock_figure $(LAYOUT_DIR)/clock_figures.log

.PHONY: clock-figures
