# -----------------------------------------------------------------------------
# rev2.mk    Metal-only change rev2 on the routed base
# -----------------------------------------------------------------------------

# The base builds as release 1.2. rev2 takes a copy of its sources with the
# patches of eco/rev2 applied, resynthesizes that copy as the reference of
# the equivalence check, and rewires the base's final layout with the spare
# cells and revision ties that are already placed.
REV2_DIR       = $(BUILD_DIR)/rev2
REV2_SRC       = $(REV2_DIR)/src
REV2_PATCHES   = $(sort $(wildcard eco/rev2/*.patch))
REV2_COPIED    = rtl tb model
REV2_RTL       = $(addprefix $(REV2_SRC)/,$(shell sed -e 's://.*::' -e 's:#.*::' $(RTL_FILELIST)))
REV2_TOML      = signoff/koloa_thp_rev2.toml
REV2_WORK      = $(REV2_DIR)/layout
REV2_RESULTS   = $(LAYOUT_WORK)/results/ihp-sg13g2/$(DESIGN)/rev2
REV2_HANDOFF   = $(REV2_DIR)/results
REV2_LEFS      = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# A patch that no longer applies to the base stops here, so the copy cannot
# drift from the base unnoticed
$(REV2_DIR)/src.sha: FORCE
	$(call stamp,$(shell git ls-files $(REV2_COPIED)) $(REV2_PATCHES))

$(REV2_DIR)/src.done: $(REV2_DIR)/src.sha
	rm -rf $(REV2_SRC) && mkdir -p $(REV2_SRC)
	git ls-files $(REV2_COPIED) | tar -cf - -T - | tar -xf - -C $(REV2_SRC)
	for patch in $(REV2_PATCHES); do \
	  patch -d $(REV2_SRC) -p1 --forward --batch --no-backup-if-mismatch -r - < $$patch \
	    || { echo "$$patch does not apply to the base"; exit 1; }; \
	done
	touch $@

rev2-src: $(REV2_DIR)/src.done

# -----------------------------------------------------------------------------
# Resynthesis of the patched RTL
# -----------------------------------------------------------------------------

REV2_SYNTH   = $(REV2_DIR)/synth
REV2_NETLIST = $(REV2_SYNTH)/netlist.v

$(REV2_SYNTH)/inputs.sha: $(REV2_DIR)/src.done $(CELLLIST) FORCE
	$(call stamp,$(REV2_RTL) $(SDC_FILES) $(CELLLIST) $(KIT_FILES) tools/synth.tcl tools/tools.mk,\
	  ROT_MACS=$(ROT_MACS))

$(REV2_NETLIST): SYNTH_RTL = $(addprefix $(REV2_SYNTH)/rtl/,$(notdir $(REV2_RTL)))
$(REV2_NETLIST): $(REV2_SYNTH)/inputs.sha
	rm -rf $(REV2_SYNTH)/rtl && mkdir -p $(REV2_SYNTH)/rtl && cp $(REV2_RTL) $(REV2_SYNTH)/rtl/
	$(call synthesize,$(REV2_SYNTH),$(ROT_MACS))
	python3 scripts/cell_list.py netlist $@

rev2-synth: $(REV2_NETLIST)

# -----------------------------------------------------------------------------
# Layout change
# -----------------------------------------------------------------------------

# Edits the netlist of the base's final DEF, keeps each changed net's base
# wiring where it still joins pins, routes only the new branches with every
# other net held, and splices them in. The result is the fill stage of the
# layout variant rev2, whose report and GDS steps then run as the base's do.
REV2_INPUTS = $(LAYOUT_DIR)/eco.sha eco/rev2/rev2_edit.tcl eco/rev2/rev2_route.tcl \
              eco/rev2/def_wiring.py eco/rev2/rev2_write.tcl

$(REV2_WORK)/layout.sha: $(LAYOUT_DIR)/eco.done FORCE
	$(call stamp,$(REV2_INPUTS),LAYOUT_THREADS=$(LAYOUT_THREADS))

$(REV2_WORK)/eco.done: $(REV2_WORK)/layout.sha
	rm -rf $(REV2_RESULTS) $(REV2_WORK)/step && mkdir -p $(REV2_RESULTS) $(REV2_WORK)/step
	REV2_LEFS="$(REV2_LEFS)" REV2_BASE_DEF=$(ECO_RESULTS)/6_final.def REV2_OUT=$(REV2_WORK)/step \
	  $(PNR_RUN) eco/rev2/rev2_edit.tcl > $(REV2_WORK)/edit.log 2>&1 \
	  || { tail -20 $(REV2_WORK)/edit.log; exit 1; }
	@grep '^rev2_edit:' $(REV2_WORK)/edit.log
	python3 eco/rev2/def_wiring.py prune $(REV2_WORK)/step/edited.def $(REV2_WORK)/step/changed_nets.txt \
	  --lef $(TECH_LEF) --out $(REV2_WORK)/step/pruned.def --taps $(REV2_WORK)/step/taps.txt \
	  > $(REV2_WORK)/prune.log || { cat $(REV2_WORK)/prune.log; exit 1; }
	REV2_LEFS="$(REV2_LEFS)" REV2_PRUNED_DEF=$(REV2_WORK)/step/pruned.def \
	REV2_CHANGED=$(REV2_WORK)/step/changed_nets.txt REV2_TAPS=$(REV2_WORK)/step/taps.txt \
	REV2_OUT=$(REV2_WORK)/step \
	  $(PNR_RUN) -threads $(LAYOUT_THREADS) eco/rev2/rev2_route.tcl > $(REV2_WORK)/route.log 2>&1 \
	  || { tail -20 $(REV2_WORK)/route.log; exit 1; }
	python3 eco/rev2/def_wiring.py splice $(REV2_WORK)/step/pruned.def $(REV2_WORK)/step/branches.def \
	  $(REV2_WORK)/step/changed_nets.txt --out $(REV2_WORK)/step/final.def > $(REV2_WORK)/splice.log \
	  || { cat $(REV2_WORK)/splice.log; exit 1; }
	python3 eco/rev2/def_wiring.py compare $(ECO_RESULTS)/6_final.def $(REV2_WORK)/step/final.def \
	  $(REV2_WORK)/step/changed_nets.txt
	REV2_LEFS="$(REV2_LEFS)" REV2_DEF=$(REV2_WORK)/step/final.def REV2_SDC=$(ECO_RESULTS)/6_final.sdc \
	REV2_OUT=$(REV2_RESULTS) \
	  $(PNR_RUN) eco/rev2/rev2_write.tcl > $(REV2_WORK)/write.log 2>&1 \
	  || { tail -20 $(REV2_WORK)/write.log; exit 1; }
	$(LAYOUT) FLOW_VARIANT=rev2 do-6_report do-gds > $(REV2_WORK)/final.log 2>&1 \
	  || { tail -30 $(REV2_WORK)/final.log; exit 1; }
	cp $(REV2_RESULTS)/6_1_fill.sdc $(REV2_RESULTS)/6_final.sdc
	python3 scripts/cell_list.py netlist $(REV2_RESULTS)/6_final.v
	mkdir -p $(REV2_HANDOFF)
	cp $(REV2_RESULTS)/6_final.def $(REV2_RESULTS)/6_final.gds $(REV2_RESULTS)/6_final.v $(REV2_HANDOFF)/
	touch $@

eco-rev2: $(REV2_WORK)/eco.done $(REV2_NETLIST)

.PHONY: rev2-src rev2-synth eco-rev2

# -----------------------------------------------------------------------------
# Hand-off views of release 1.3
# -----------------------------------------------------------------------------

# The base's hand-off stage on the rev2 database, in rev2's own folders. The
# block's abstract must not change, so the LEF is compared with the base's.
REV2_VARIABLES = LAYOUT_DIR=$(REV2_WORK) ECO_RESULTS=$(REV2_RESULTS) HANDOFF_DIR=$(REV2_HANDOFF)

rev2-handoff: $(REV2_WORK)/eco.done $(LAYOUT_DIR)/handoff.done
	$(MAKE) --no-print-directory -o $(REV2_WORK)/eco.done $(REV2_VARIABLES) handoff
	python3 eco/rev2/lef_same.py $(HANDOFF_DIR)/$(DESIGN).lef $(REV2_HANDOFF)/$(DESIGN).lef

# -----------------------------------------------------------------------------
# Sign-off and own checks of rev2
# -----------------------------------------------------------------------------

# The own checks read the rev2 layout and netlist; the scan chains are the
# base's, which rev2 does not restitch
REV2_CHECKS = FINAL_DONE=$(REV2_WORK)/eco.done FINAL_RESULTS=$(REV2_RESULTS) \
              CHECKS_DIR=$(REV2_DIR)/checks REPORTS_DIR=$(REV2_DIR)/reports \
              RESET_RTL="$(REV2_RTL)" RTL_FILELIST=$(RTL_FILELIST) \
              SCAN_NETLIST=$(REV2_RESULTS)/6_final.v SCAN_DONE=$(REV2_WORK)/eco.done \
              RESET_NETLIST=$(REV2_RESULTS)/6_final.v RESET_DONE=$(REV2_WORK)/eco.done \
              SPARE_REVISION=0x02 SPARE_USED=eco/rev2/used_spares.txt \
              SPARE_BASE_NETLIST=$(ECO_RESULTS)/6_final.v

rev2-own-checks: $(REV2_WORK)/eco.done
	status=0; \
	for check in $(OWN_CHECKS); do \
	  echo "=== rev2 $$check"; \
	  $(MAKE) --no-print-directory -o $(REV2_WORK)/eco.done $$check $(REV2_CHECKS) \
	    || { status=1; echo "=== rev2 $$check: FAIL"; }; \
	done; \
	exit $$status

# The spare-cell report must also fail on the rev2 views with a spare that
# the used list does not name rewired, and with a used cell removed
rev2-own-checks-fails: $(REV2_WORK)/eco.done
	$(MAKE) --no-print-directory -o $(REV2_WORK)/eco.done spare-cells-fails $(REV2_CHECKS)

signoff-rev2:
	status=0; \
	$(MAKE) --no-print-directory eco-rev2 rev2-handoff || exit 1; \
	$(MAKE) --no-print-directory -o $(REV2_WORK)/eco.done -o $(REV2_WORK)/handoff.done $(REV2_VARIABLES) \
	  signoff-run SIGNOFF_TOML=$(REV2_TOML) SIGNOFF_OUT=$(BUILD_DIR)/signoff/rev2 || status=1; \
	$(MAKE) --no-print-directory rev2-own-checks || status=1; \
	exit $$status

.PHONY: rev2-handoff rev2-own-checks rev2-own-checks-fails signoff-rev2

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci-signoff-rev2: celllist $(REV2_DIR)/src.done
	signoff run -j $(THREADS) $(REV2_TOML) --only lock,design,bench,mutants,coverage \
	  --out $(BUILD_DIR)/ci/rev2_function

.PHONY: ci-signoff-rev2

# -----------------------------------------------------------------------------
# Layout picture of rev2
# -----------------------------------------------------------------------------

rev2-picture: $(REV2_WORK)/eco.done
	QT_QPA_PLATFORM=offscreen IMAGE_TECH_LEF=$(TECH_LEF) IMAGE_LEFS="$(CELL_LEF) $(SRAM_LEF)" \
	IMAGE_DEF=$(REV2_RESULTS)/6_final.def IMAGE_OUT=$(REV2_WORK)/routed.png \
	  openroad -no_splash -exit flow/layout_image.tcl > $(REV2_WORK)/picture.log 2>&1
	python3 flow/mark_spares.py --die $$(awk '/^layout_image: die/ {print $$3, $$4, $$5, $$6}' $(REV2_WORK)/picture.log) \
	  --used spare_c47,spare_c23,revision $(REV2_WORK)/routed.png runs/routed_rev2.png
	@ls -l runs/routed_rev2.png

.PHONY: rev2-picture
