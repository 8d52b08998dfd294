# -----------------------------------------------------------------------------
# backend.mk    Clock tree, routing, ECO, hand-off views and sign-off
# -----------------------------------------------------------------------------

# The stages after placement run in a work folder of their own, seeded with
# the placed database and the netlist it was made from, so that synthesis
# and placement can be run again beside them.
LAYOUT_DIR      = $(PRODUCT_BUILD)/backend
LAYOUT_WORK     = $(LAYOUT_DIR)/orfs
LAYOUT_RESULTS  = $(LAYOUT_WORK)/results/ihp-sg13g2/$(DESIGN)/base
LAYOUT_REPORTS  = $(LAYOUT_WORK)/reports/ihp-sg13g2/$(DESIGN)/base
LAYOUT_LOGS     = $(LAYOUT_WORK)/logs/ihp-sg13g2/$(DESIGN)/base
ECO_RESULTS     = $(LAYOUT_WORK)/results/ihp-sg13g2/$(DESIGN)/eco
LAYOUT_THREADS ?= 4

# Setup margin of the tree stage and the ECO, from the bar of the product's
# layout grade
include $(MARGINS_MK)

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
         OPENROAD_EXE=$(PNR_EXE) $(PRODUCT_LAYOUT)

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

CTS_INPUTS = $(RESULTS)/3_place.odb $(SDC_FILES) flow/config.mk $(MARGINS_MK) flow/cts.tcl \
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

ROUTE_INPUTS = $(LAYOUT_DIR)/cts.sha flow/route_layers.tcl flow/spare_access.tcl

$(LAYOUT_DIR)/route.sha: $(LAYOUT_DIR)/cts.done FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(LAYOUT_DIR)/route.done: $(LAYOUT_DIR)/route.sha
	rm -f $(LAYOUT_RESULTS)/5_* $(LAYOUT_RESULTS)/6_*
	$(LAYOUT) do-route > $(LAYOUT_DIR)/route.log 2>&1 || { tail -30 $(LAYOUT_DIR)/route.log; exit 1; }
	touch $@

# Global route alone, in a folder of its own, to judge a floorplan before
# detailed routing: overflow and wire length from its log, the worst path of
# every endpoint in the path groups of the grades, the tree and the
# congestion map (make grt-report)
GRT_DIR     = $(LAYOUT_DIR)/grt
GRT_WORK    = $(GRT_DIR)/orfs
GRT_RESULTS = $(GRT_WORK)/results/ihp-sg13g2/$(DESIGN)/base

$(GRT_DIR)/grt.done: $(LAYOUT_DIR)/cts.done $(ROUTE_INPUTS)
	rm -rf $(GRT_DIR) && mkdir -p $(GRT_RESULTS)
	cp $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_RESULTS)/4_cts.sdc $(GRT_RESULTS)/
	$(subst WORK_HOME=$(LAYOUT_WORK),WORK_HOME=$(GRT_WORK),$(LAYOUT)) do-grt > $(GRT_DIR)/grt.log 2>&1 \
	  || { tail -30 $(GRT_DIR)/grt.log; exit 1; }
	touch $@

grt-report: $(GRT_DIR)/grt.done
	GRT_DB=$(GRT_RESULTS)/5_1_grt.odb GRT_OUT=$(GRT_DIR) GRT_SDC=$(FLOW_SDC) \
	GRT_LIBS="$(SLOW_LIB) $(SRAM_SLOW_LIB)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) -threads $(LAYOUT_THREADS) flow/grt_report.tcl > $(GRT_DIR)/grt_report.log 2>&1 \
	  || { tail -20 $(GRT_DIR)/grt_report.log; exit 1; }
	python3 scripts/grade_paths.py $(GRT_DIR)/func_slow_max.paths --room $(SETUP_BAR) \
	  --title "$(PRODUCT) at global route, func mode, slow corner, flow constraints" \
	  > $(GRT_DIR)/grade_paths.txt
	python3 flow/congestion_map.py --guides $(GRT_DIR)/route.guide --def $(GRT_DIR)/grt.def \
	  --out $(GRT_DIR)/congestion.png > $(GRT_DIR)/congestion.txt
	@grep -h 'clock_figure\|FLW-095' $(LAYOUT_LOGS)/4_1_cts.log | tail -8
	@grep -h -A12 'Final congestion report' $(GRT_WORK)/logs/ihp-sg13g2/$(DESIGN)/base/5_1_grt.log | head -14
	@grep -h 'wirelength' $(GRT_WORK)/logs/ihp-sg13g2/$(DESIGN)/base/5_1_grt.log | tail -2
	@cat $(GRT_DIR)/grade_paths.txt $(GRT_DIR)/congestion.txt

grt: $(GRT_DIR)/grt.done

.PHONY: grt grt-report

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
# variant, whose report and GDS steps then run as usual. It runs in two
# passes (flow/eco.tcl), each on the open extractor's parasitics of the
# layout that it reads: the first on the routed database, into a folder of
# its own (ECO_FIRST), the second on the first's result.
ECO_FIRST = $(LAYOUT_DIR)/eco_first

ECO_INPUTS = $(LAYOUT_DIR)/route.sha flow/eco.tcl flow/extract.tcl flow/clock_measure.tcl $(MARGINS_MK) \
             flow/spare_access.tcl

$(LAYOUT_DIR)/eco.sha: $(LAYOUT_DIR)/final.done FORCE
	$(call stamp,$(ECO_INPUTS))

$(LAYOUT_DIR)/eco.done: $(LAYOUT_DIR)/eco.sha
	rm -rf $(ECO_RESULTS) $(ECO_FIRST) && mkdir -p $(ECO_RESULTS) $(ECO_FIRST)
	$(call extract,$(LAYOUT_RESULTS)/6_final.def,$(LAYOUT_DIR)/routed,$(LAYOUT_DIR)/extract_routed.log)
	ECO_PASS=first ECO_DB=$(LAYOUT_RESULTS)/6_final.odb ECO_OUT=$(ECO_FIRST) LAYOUT_SDC=$(FLOW_SDC) \
	ECO_SPEF=$(LAYOUT_DIR)/routed SETUP_SLACK_MARGIN=$(SETUP_SLACK_MARGIN) \
	CELLLIST_DIR=$(CELLLIST_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	  $(PNR_RUN) -threads $(LAYOUT_THREADS) flow/eco.tcl > $(LAYOUT_DIR)/eco.log 2>&1 || { tail -30 $(LAYOUT_DIR)/eco.log; exit 1; }
	$(call extract,$(ECO_FIRST)/6_1_fill.def,$(LAYOUT_DIR)/eco_first,$(LAYOUT_DIR)/extract_eco_first.log)
	ECO_PASS=second ECO_DB=$(ECO_FIRST)/6_1_fill.odb ECO_OUT=$(ECO_RESULTS) LAYOUT_SDC=$(FLOW_SDC) \
	ECO_SPEF=$(LAYOUT_DIR)/eco_first SETUP_SLACK_MARGIN=$(SETUP_SLACK_MARGIN) \
	CELLLIST_DIR=$(CELLLIST_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	  $(PNR_RUN) -threads $(LAYOUT_THREADS) flow/eco.tcl > $(LAYOUT_DIR)/eco_second.log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/eco_second.log; exit 1; }
	$(LAYOUT) FLOW_VARIANT=eco do-6_report do-gds > $(LAYOUT_DIR)/eco_final.log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/eco_final.log; exit 1; }
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	python3 scripts/cell_list.py netlist $(ECO_RESULTS)/6_final.v
	touch $@

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# Views of the ECO database, written to the product's hand-off folder
# (HANDOFF_DIR), apart from the signed-off GDS and DEF in the results folder.
# The timing views come from a copy of the constraints without the boundary
# driver, which names the slow library and would be counted into every arc
# at the other corners. Every grade and mode reads it through
# koloa_thp_common.sdc, and the copy is searched for it afterwards.
VIEW_SDC_DIR = $(LAYOUT_DIR)/view_constraints
HANDOFF_WORK = $(LAYOUT_DIR)/handoff
VIEW_GRADES  = $(PRODUCT_GRADES)
VIEW_CORNERS = slow typ fast
VIEW_MODES   = func shift capture
VIEW_LEFS    = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
PIN_ORDER    = $(HANDOFF_DIR)/$(VIEW_NAME)_pins.txt

# Layout, abstract, netlist and parasitics serve every grade and mode of a
# product. Each grade has its own Liberty models and constraints, named for
# the product's top cell and the grade (koloa_thp and koloa_thp_160 for
# release 2.0, koloa_thp_sq for the derivative) and written from the grade's
# constraint files (sdc_name). Each mode has its own models, named for the
# mode (koloa_thp_capture_slow.lib), except those of func, which keep the
# names that a chip flow already reads (koloa_thp_slow.lib).
view_name  = $(VIEW_NAME)$(if $(filter 140,$(1)),,_$(1))
sdc_name   = $(DESIGN)$(if $(filter 140,$(1)),,_$(1))
model_name = $(1)$(if $(filter func,$(2)),,_$(2))

# The views are written to a work folder under the database's names and then
# copied into the hand-off folder under the product's. The GDS, DEF and
# netlist of both products are named for the top cell (koloa_thp.gds), so
# that neither folder holds a file named for a flow stage. The derivative's
# database keeps the top cell koloa_thp, so its views are renamed inside as
# well, and a chip flow cannot take one product's views for the other's.
VIEW_WRITTEN = $(HANDOFF_WORK)/database

VIEW_LIBS_slow = $(CELLLIST_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
VIEW_LIBS_typ  = $(CELLLIST_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
VIEW_LIBS_fast = $(CELLLIST_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

HANDOFF_INPUTS = $(SDC_FILES) flow/handoff.tcl flow/handoff_spef.tcl flow/handoff_sdc.tcl \
                 scripts/rename_views.py scripts/check_views.py scripts/check_views.tcl \
                 scripts/same_layout.py scripts/pin_order.py scripts/cell_list.py doc/integration.rst \
                 flow/products/$(PRODUCT).mk signoff/$(VIEW_NAME).toml

# $(call check_views,VIEWS,WORK,GRADES)
# Reads back every view in VIEWS, holds its top cell name and size to the
# product's own final DEF and compares the port slack with that under the
# modes' own constraints from the hand-off work folder, for each grade
# against its own models and constraints in WORK/GRADE. Each mode's models
# are read back under that mode's constraints. The sessions run side by side
# on one thread each, and each reads the hand-off views alone with the kit's
# libraries. At the models' table points the flat block is timed twice: by
# openroad, as sign-off times it, and by the layout tool, whose timer wrote
# the models (session kind router).
VIEW_SESSION_ENV = VIEW_LEFS="$(VIEW_LEFS)" VIEW_LIBS_slow="$(VIEW_LIBS_slow)" \
                   VIEW_LIBS_typ="$(VIEW_LIBS_typ)" VIEW_LIBS_fast="$(VIEW_LIBS_fast)" \
                   VIEW_ROUTER="$(PNR_EXE)" VIEW_CELL=$(VIEW_NAME)
VIEW_SESSIONS    = $(foreach mode,$(VIEW_MODES),model:$(mode):sdc flat:$(mode):sdc \
                     model:$(mode):table flat:$(mode):table router:$(mode):table)
VIEW_SESSION     = VIEW_CORNER=$$0 VIEW_KIND=$$1 VIEW_MODE=$$2 VIEW_POINTS=$$3 \
                   log=$$VIEW_WORK/$$1_$$2_$$3_$$0.log; \
                   export VIEW_CORNER VIEW_KIND VIEW_MODE VIEW_POINTS; \
                   timer=openroad; [ $$VIEW_KIND = router ] && timer=$$VIEW_ROUTER; \
                   $$timer -no_splash -threads 1 -exit scripts/check_views.tcl > $$log 2>&1 \
                   || { grep -m3 -i error $$log; echo "failed: $$log"; exit 1; }

# $(call check_grade_views,VIEWS,WORK,GRADE), one shell line that sets
# status to 1 on a failure
define check_grade_views
	rm -rf $(2) && mkdir -p $(2) && cp $(HANDOFF_WORK)/$(3)/reference_*.txt $(2)/ || status=1; \
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    python3 scripts/check_views.py wrapper --netlist $(1)/$(VIEW_NAME).v --cell $(VIEW_NAME) \
	      --sdc $(1)/$(call view_name,$(3))_$${mode}_$$corner.sdc --verilog $(2)/wrapper.v \
	      --port-sdc $(2)/wrapper_$${mode}_$$corner.sdc \
	      --wrapper-table-sdc $(2)/wrapper_table_$${mode}_$$corner.sdc \
	      --table-sdc $(2)/table_$${mode}_$$corner.sdc || status=1; \
	  done; \
	done; \
	for corner in $(VIEW_CORNERS); do \
	  for session in $(VIEW_SESSIONS); do echo $$corner $${session//:/ }; done; \
	done | $(VIEW_SESSION_ENV) VIEW_DIR=$(1) VIEW_WORK=$(2) VIEW_NAME=$(call view_name,$(3)) \
	  xargs -P $(LAYOUT_THREADS) -L 1 sh -c '$(VIEW_SESSION)' || status=1; \
	$(PYTHON_EXE) scripts/check_views.py check --views $(1) --work $(2) --cell $(VIEW_NAME) \
	  --name $(call view_name,$(3)) --period $(CORE_PERIOD_$(3)) \
	  --final-def $(ECO_RESULTS)/6_final.def --kit-libs $(VIEW_LIBS_slow) \
	  --report $(2)/report.txt || status=1;
endef

define check_views
	status=0; \
	$(foreach grade,$(3),$(call check_grade_views,$(1),$(2)/$(grade),$(grade))) \
	python3 scripts/pin_order.py check $(1)/$(VIEW_NAME).def $(1)/$(VIEW_NAME)_pins.txt doc/integration.rst \
	  || status=1; \
	exit $$status
endef

# $(call same_layout,VIEWS,REPORT)
# The GDS, DEF and netlist in VIEWS against the signed-off layout: an XOR of
# every GDS layer and a comparison of the DEF and netlist line by line, with
# nothing allowed to differ but the top cell's name. The GDS and DEF are
# those that the product's sign-off configuration reads, and the netlist is
# the final one.
define same_layout
	$(PYTHON_EXE) scripts/same_layout.py --signoff signoff/$(VIEW_NAME).toml --netlist $(FINAL_NETLIST) \
	  --views $(1) --cell $(DESIGN) --name $(VIEW_NAME) --report $(2)
endef

# Sign-off reads the GDS and DEF in the results folder. They are replaced
# only when they differ, so that a sign-off run reading them never meets a
# file half written.
$(LAYOUT_DIR)/handoff.done: $(LAYOUT_DIR)/eco.done $(HANDOFF_INPUTS)
	rm -rf $(VIEW_SDC_DIR) $(HANDOFF_WORK) $(HANDOFF_DIR)
	mkdir -p $(VIEW_SDC_DIR) $(addprefix $(HANDOFF_WORK)/,$(VIEW_GRADES)) $(VIEW_WRITTEN) $(HANDOFF_DIR)
	rm -f $(RESULTS_DIR)/$(DESIGN)*.* $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/cell_list.py
	cp $(SDC_FILES) $(VIEW_SDC_DIR)/
	sed -i '/^set_driving_cell/d' $(VIEW_SDC_DIR)/koloa_thp_common.sdc
	@if grep -n '^\s*set_driving_cell' $(VIEW_SDC_DIR)/*.sdc; then \
	  echo "the view constraints still set a driving cell"; exit 1; fi
	for view in gds def; do \
	  cmp -s $(ECO_RESULTS)/6_final.$$view $(RESULTS_DIR)/6_final.$$view \
	    || cp $(ECO_RESULTS)/6_final.$$view $(RESULTS_DIR)/ || exit 1; \
	done

	HANDOFF_DEF=$(RESULTS_DIR)/6_final.def HANDOFF_LEFS="$(VIEW_LEFS)" HANDOFF_OUT=$(VIEW_WRITTEN) \
	HANDOFF_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  openroad -no_splash -threads $(LAYOUT_THREADS) -exit flow/handoff_spef.tcl \
	  > $(HANDOFF_WORK)/spef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/spef.log; exit 1; }
	$(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),for corner in $(VIEW_CORNERS); do \
	  HANDOFF_DB=$(ECO_RESULTS)/6_final.odb HANDOFF_CORNER=$$corner HANDOFF_MODE=$(mode) \
	  HANDOFF_OUT=$(VIEW_WRITTEN) HANDOFF_SDC=$(VIEW_SDC_DIR)/$(call sdc_name,$(grade))_$(mode).sdc \
	  HANDOFF_LIB=$(VIEW_WRITTEN)/$(call model_name,$(call sdc_name,$(grade)),$(mode))_$$corner.lib \
	  HANDOFF_SHARED=$(if $(filter $(firstword $(VIEW_GRADES)):func,$(grade):$(mode)),1,0) \
	  CELLLIST_DIR=$(CELLLIST_DIR) SRAM_DIR=$(SRAM_DIR) $(PNR_RUN) -threads $(LAYOUT_THREADS) \
	    flow/handoff.tcl > $(HANDOFF_WORK)/$(grade)/view_$(mode)_$$corner.log 2>&1 \
	    || { tail -30 $(HANDOFF_WORK)/$(grade)/view_$(mode)_$$corner.log; exit 1; }; \
	done;)) true
	$(PYTHON_EXE) scripts/rename_views.py --cell $(DESIGN) --name $(VIEW_NAME) --out $(HANDOFF_DIR) \
	  $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/6_final.def $(VIEW_WRITTEN)/*
	rm -rf $(VIEW_WRITTEN)
	cp scripts/cell_list.py $(HANDOFF_DIR)/

	$(foreach grade,$(VIEW_GRADES),$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),\
	  SDC_MODE=$(mode) SDC_CORNER=$(corner) SDC_GRADE=$(grade) \
	  SDC_LEFS="$(VIEW_LEFS)" SDC_LIBS="$(VIEW_LIBS_$(corner))" \
	  SDC_DEF=$(HANDOFF_DIR)/$(VIEW_NAME).def SDC_SPEF=$(HANDOFF_DIR)/$(VIEW_NAME)_$(corner).spef \
	  SDC_SOURCE=$(PROJECT_DIR)/constraints/$(call sdc_name,$(grade))_$(mode).sdc \
	  SDC_OUT=$(HANDOFF_DIR)/$(call view_name,$(grade))_$(mode)_$(corner).sdc \
	  SDC_SLACK=$(HANDOFF_WORK)/$(grade)/reference_$(mode)_$(corner).txt \
	    openroad -no_splash -threads $(LAYOUT_THREADS) -exit flow/handoff_sdc.tcl \
	    > $(HANDOFF_WORK)/$(grade)/sdc_$(mode)_$(corner).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(grade)/sdc_$(mode)_$(corner).log; exit 1; }; \
	  ))) true
	@grep -h 'handoff_sdc:' $(HANDOFF_WORK)/*/sdc_*.log
	python3 scripts/cell_list.py netlist $(HANDOFF_DIR)/$(VIEW_NAME).v
	python3 scripts/pin_order.py write $(HANDOFF_DIR)/$(VIEW_NAME).def $(PIN_ORDER)

	$(call check_views,$(HANDOFF_DIR),$(HANDOFF_WORK)/check,$(VIEW_GRADES))
	$(call same_layout,$(HANDOFF_DIR),$(HANDOFF_WORK)/same_layout.txt)
	touch $@

handoff: $(LAYOUT_DIR)/handoff.done

# Read-back of the views as they stand, or of VIEW_CHECK_VIEWS
VIEW_CHECK_VIEWS  ?= $(HANDOFF_DIR)
VIEW_CHECK_WORK   ?= $(HANDOFF_WORK)/check
VIEW_CHECK_GRADES ?= $(VIEW_GRADES)

check-views: $(LAYOUT_DIR)/handoff.done
	$(call check_views,$(VIEW_CHECK_VIEWS),$(VIEW_CHECK_WORK),$(VIEW_CHECK_GRADES))

check-views-layout: $(LAYOUT_DIR)/handoff.done
	@mkdir -p $(VIEW_CHECK_WORK)
	$(call same_layout,$(VIEW_CHECK_VIEWS),$(VIEW_CHECK_WORK)/same_layout.txt)

# The same read-back must reject a copy of the views with one fault each: a
# LEF pin moved, a supply pin made a signal, a setup arc gone, an output made
# an input, clock-to-output 5 ns longer, setup constraints 1 ps short, a bus
# one bit short, two DEF pins swapped, an output delay gone, the LEF named
# for the other product, a model one fill cell larger, a GDS one row taller,
# and the capture model handed over as the shift model, once as it is and
# once under the shift model's library name. The faults go into the shared
# views and one grade's models and constraints, and only that grade is read
# back, since every grade is read by the same code. The comparison with the
# signed-off layout must reject a GDS with one Metal2 shape moved by a site,
# a netlist with one instance renamed and a DEF with one cell moved by a
# site. A fault whose case gives the words of its failure must be named in
# them.
VIEW_FAULTS        = lef_pin lef_supply slow_setup typ_direction fast_output slow_setup_1ps netlist \
                     def_order sdc lef_other_name slow_area gds_taller mode_model mode_model_renamed
VIEW_LAYOUT_FAULTS = gds_shape netlist_instance def_component
VIEW_FAULT_GRADE   = 140
BROKEN_DIR         = $(HANDOFF_WORK)/broken
OTHER_VIEW_NAME    = $(firstword $(filter-out $(VIEW_NAME),\
                       $(shell sed -n 's/^VIEW_NAME *= *//p' flow/products/*.mk)))

check-views-fails: $(LAYOUT_DIR)/handoff.done
	@rm -rf $(BROKEN_DIR) && mkdir -p $(BROKEN_DIR)
	@for fault in $(VIEW_FAULTS) $(VIEW_LAYOUT_FAULTS); do \
	  $(PYTHON_EXE) scripts/break_views.py --name $(call view_name,$(VIEW_FAULT_GRADE)) \
	    --cell $(VIEW_NAME) --other $(OTHER_VIEW_NAME) \
	    $(HANDOFF_DIR) $(BROKEN_DIR)/$$fault $$fault || exit 1; \
	  check=check-views; \
	  case " $(VIEW_LAYOUT_FAULTS) " in *" $$fault "*) check=check-views-layout;; esac; \
	  if $(MAKE) --no-print-directory -o $(LAYOUT_DIR)/handoff.done $$check \
	       VIEW_CHECK_VIEWS=$(BROKEN_DIR)/$$fault VIEW_CHECK_WORK=$(BROKEN_DIR)/$${fault}_check \
	       VIEW_CHECK_GRADES=$(VIEW_FAULT_GRADE) > $(BROKEN_DIR)/$$fault.log 2>&1; then \
	    echo "$$check passed the views with fault $$fault"; exit 1; fi; \
	  grep -h -m3 -E "^FAIL .*$$(cat $(BROKEN_DIR)/$$fault.says)" $(BROKEN_DIR)/$$fault.log \
	    || { echo "$$check failed on fault $$fault without naming it"; exit 1; }; \
	done

# -----------------------------------------------------------------------------
# Sign-off run
# -----------------------------------------------------------------------------

SIGNOFF_OUT ?= $(LAYOUT_DIR)/signoff

# One whole run takes up to an hour and 31 GB, so only one may run at a time
# SIGNOFF_ARGS passes --record or --release to a whole run
SIGNOFF_ARGS ?=

signoff-run: $(LAYOUT_DIR)/handoff.done
	signoff run $(SIGNOFF_TOML) -j $(LAYOUT_THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) \
	  > $(LAYOUT_DIR)/signoff_run$(GRADE_SUFFIX).log 2>&1; \
	  status=$$?; tail -60 $(LAYOUT_DIR)/signoff_run$(GRADE_SUFFIX).log; exit $$status

# -----------------------------------------------------------------------------
# Layout picture of the routed design
# -----------------------------------------------------------------------------

routed-picture: $(LAYOUT_DIR)/eco.done
	QT_QPA_PLATFORM=offscreen IMAGE_TECH_LEF=$(TECH_LEF) IMAGE_LEFS="$(CELL_LEF) $(SRAM_LEF)" \
	IMAGE_DEF=$(ECO_RESULTS)/6_final.def IMAGE_OUT=$(LAYOUT_DIR)/routed.png \
	  openroad -no_splash -exit flow/layout_image.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	python3 flow/mark_spares.py --die $$(awk '/^layout_image: die/ {print $$3, $$4, $$5, $$6}' $(LAYOUT_DIR)/picture.log) \
	  --places $(SPARE_PLACES) $(LAYOUT_DIR)/routed.png $(ROUTED_PICTURE)
	@ls -l $(ROUTED_PICTURE)

# Release 2.0 and the derivative beside each other at one scale: both
# pictures are 450 pixels across their dies, so the derivative's is widened
# by the ratio of the die widths, 1532.64 over 1320.96 um
routed-pictures-beside:
	convert runs/routed.png -background white -gravity east -splice 20x0 \
	  \( runs/routed_sq.png -resize 522x \) -gravity south +append +dither -colors 64 runs/routed_beside.png
	@ls -l runs/routed_beside.png

cts: $(LAYOUT_DIR)/cts.done
route: $(LAYOUT_DIR)/route.done
final: $(LAYOUT_DIR)/final.done
eco: $(LAYOUT_DIR)/eco.done

.PHONY: cts route final eco handoff check-views check-views-layout check-views-fails signoff-run \
        routed-picture routed-pictures-beside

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
