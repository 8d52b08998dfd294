# -----------------------------------------------------------------------------
# checks.mk    Own sign-off checks and the full sign-off run
# -----------------------------------------------------------------------------

CHECKS_DIR = $(PRODUCT_BUILD)/checks

# The final layout is the ECO database, which sign-off also reads
FINAL_DONE    ?= $(LAYOUT_DIR)/eco.done
FINAL_RESULTS ?= $(ECO_RESULTS)
FINAL_DEF      = $(FINAL_RESULTS)/6_final.def
FINAL_NETLIST  = $(FINAL_RESULTS)/6_final.v

SIM_MACROS = $(SIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SIM_SRAM)/$(SRAM).v

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

# Any stitched netlist with its chain report, the placed one by default
SCAN_NETLIST ?= $(PLACED_DIR)/placed.v
SCAN_CHAINS  ?= $(PLACED_DIR)/scan_chains.txt
SCAN_DONE    ?= $(FLOW_DIR)/place.done
SCAN_DIR     ?= $(CHECKS_DIR)/scan_shift

scan-shift-sim:
	$(call simulate,$(SCAN_DIR)/shift.log,scan_shift_tb,$(SIM_MACROS) $(SCAN_NETLIST) \
	  scripts/scan_shift_tb.sv $$(cat $(SCAN_DIR)/lengths.txt))

check-scan-shift: $(SCAN_DONE)
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py lengths $(SCAN_CHAINS) > $(SCAN_DIR)/lengths.txt
	$(MAKE) --no-print-directory scan-shift-sim SCAN_NETLIST=$(SCAN_NETLIST) SCAN_DIR=$(SCAN_DIR); \
	python3 scripts/sim_report.py --log $(SCAN_DIR)/shift.log --status $$? \
	  --report $(SCAN_DIR)/report.txt --title "Scan shift through every chain" \
	  --input netlist=$(SCAN_NETLIST) --input chains=$(SCAN_CHAINS) --keep '^chain |edges shifted'

# The same check must reject a copy with the scan inputs of two flops in
# different chains swapped
check-scan-shift-fails: $(SCAN_DONE)
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/scan_chains.py swap $(SCAN_CHAINS) $(SCAN_NETLIST) $(CHECKS_DIR)/scan_swapped.v
	if $(MAKE) --no-print-directory check-scan-shift SCAN_NETLIST=$(CHECKS_DIR)/scan_swapped.v \
	     SCAN_DIR=$(CHECKS_DIR)/scan_shift_swapped > $(CHECKS_DIR)/scan_shift_swapped.log 2>&1; then \
	  echo "the scan shift check passed a netlist with two chains crossed"; exit 1; fi
	@grep -h 'FAIL' $(CHECKS_DIR)/scan_shift_swapped/report.txt

# -----------------------------------------------------------------------------
# Outputs after reset
# -----------------------------------------------------------------------------

# The RTL ties scan_out low, so the chain ends are judged only on a stitched
# netlist, the placed one by default
RESET_RTL     ?= $(RTL_FILES)
RESET_NETLIST ?= $(PLACED_DIR)/placed.v
RESET_DONE    ?= $(FLOW_DIR)/place.done
RESET_DIR     ?= $(CHECKS_DIR)/reset_known

reset-known-sim:
	$(call simulate,$(RESET_DIR)/$(RESET_VIEW).log,reset_known_tb,$(RESET_FILES) scripts/reset_known_tb.sv)

# $(call reset_known,VIEW,FILES,SOURCE)
define reset_known
	$(MAKE) --no-print-directory reset-known-sim RESET_VIEW=$(1) RESET_FILES="$(2)" RESET_DIR=$(RESET_DIR); \
	python3 scripts/sim_report.py --log $(RESET_DIR)/$(1).log --status $$? \
	  --report $(RESET_DIR)/$(1).txt --title "Outputs after reset, $(1)" \
	  --input view=$(1) --input source=$(3) --outputs $(PROJECT_DIR)/rtl/$(DESIGN).sv \
	  --keep '^output |^resets |^judged |outputs unknown'
endef

check-reset-known: $(RESET_DONE)
	@rm -rf $(RESET_DIR) && mkdir -p $(RESET_DIR)
	status=0; \
	$(call reset_known,rtl,$(SIM_MACROS) $(RESET_RTL),$(RTL_FILELIST)) || status=1; \
	$(call reset_known,netlist,$(SIM_MACROS) $(RESET_NETLIST),$(RESET_NETLIST)) || status=1; \
	exit $$status

# The same check must reject a copy of the RTL in which the AXI write
# response valid has lost its reset
check-reset-known-fails:
	@rm -rf $(CHECKS_DIR)/rtl_no_reset && mkdir -p $(CHECKS_DIR)/rtl_no_reset
	cp $(RTL_FILES) $(CHECKS_DIR)/rtl_no_reset/
	sed -i '/if (!rst_n) begin/,/end else begin/{/s_axi_bvalid *<= 1.b0;/d}' \
	  $(CHECKS_DIR)/rtl_no_reset/thp_axi.sv
	! cmp -s rtl/thp_axi.sv $(CHECKS_DIR)/rtl_no_reset/thp_axi.sv
	rm -rf $(CHECKS_DIR)/reset_known_broken && mkdir -p $(CHECKS_DIR)/reset_known_broken
	if $(MAKE) --no-print-directory reset-known-sim RESET_VIEW=rtl RESET_DIR=$(CHECKS_DIR)/reset_known_broken \
	     RESET_FILES="$(SIM_MACROS) $(addprefix $(CHECKS_DIR)/rtl_no_reset/,$(notdir $(RTL_FILES)))" \
	     > $(CHECKS_DIR)/reset_known_broken.log 2>&1; then \
	  echo "the reset check passed RTL with a control register left without reset"; exit 1; fi
	@grep -h 'FAIL' $(CHECKS_DIR)/reset_known_broken/rtl.log

# The same check must reject a copy of the stitched netlist in which chain 1
# ends on a flop whose reset pin is tied off
check-reset-known-fails-scan: $(RESET_DONE)
	@rm -rf $(CHECKS_DIR)/reset_known_unreset && mkdir -p $(CHECKS_DIR)/reset_known_unreset
	python3 scripts/scan_chains.py unreset --chain 1 $(SCAN_CHAINS) $(RESET_NETLIST) \
	  $(CHECKS_DIR)/reset_known_unreset/netlist.v
	if $(MAKE) --no-print-directory reset-known-sim RESET_VIEW=netlist RESET_DIR=$(CHECKS_DIR)/reset_known_unreset \
	     RESET_FILES="$(SIM_MACROS) $(CHECKS_DIR)/reset_known_unreset/netlist.v" \
	     > $(CHECKS_DIR)/reset_known_unreset.log 2>&1; then \
	  echo "the reset check passed a chain that ends on a flop without reset"; exit 1; fi
	@grep -h "FAIL" $(CHECKS_DIR)/reset_known_unreset/netlist.log
	grep -q "^output scan_out\[1\] .*FAIL" $(CHECKS_DIR)/reset_known_unreset/netlist.log

# The same check must reject a passing log of the RTL without its sym_ready line
check-reset-known-fails-ports:
	@rm -rf $(CHECKS_DIR)/reset_known_ports && mkdir -p $(CHECKS_DIR)/reset_known_ports
	$(MAKE) --no-print-directory reset-known-sim RESET_VIEW=rtl RESET_DIR=$(CHECKS_DIR)/reset_known_ports \
	  RESET_FILES="$(SIM_MACROS) $(RESET_RTL)"
	grep -v '^output sym_ready ' $(CHECKS_DIR)/reset_known_ports/rtl.log > $(CHECKS_DIR)/reset_known_ports/short.log
	if python3 scripts/sim_report.py --log $(CHECKS_DIR)/reset_known_ports/short.log --status 0 \
	     --report $(CHECKS_DIR)/reset_known_ports/short.txt --title "Outputs after reset, sym_ready left out" \
	     --outputs $(PROJECT_DIR)/rtl/$(DESIGN).sv --keep '^output ' > /dev/null; then \
	  echo "the reset check passed a log without sym_ready"; exit 1; fi
	@tail -1 $(CHECKS_DIR)/reset_known_ports/short.txt
	grep -qx "FAIL: outputs not judged: sym_ready" $(CHECKS_DIR)/reset_known_ports/short.txt

# -----------------------------------------------------------------------------
# Layout checks
# -----------------------------------------------------------------------------

# Any layout after hold repair, the final one by default
LAYOUT_CHECK_DEF  ?= $(FINAL_DEF)
LAYOUT_CHECK_DONE ?= $(FINAL_DONE)
LAYOUT_CHECK_DIR  ?= $(CHECKS_DIR)/layout$(GRADE_SUFFIX)

LEF_FILES     = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
SRAM_TYP_LIB  = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
SRAM_FAST_LIB = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
TYP_LIB       = $(CELLLIST_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
FAST_LIB      = $(CELLLIST_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib

# Corners as sign-off times them: libraries and the capacitance scale of the
# extraction rules
CORNER_LIBS_slow  = $(SLOW_LIB) $(SRAM_SLOW_LIB)
CORNER_LIBS_typ   = $(TYP_LIB) $(SRAM_TYP_LIB)
CORNER_LIBS_fast  = $(FAST_LIB) $(SRAM_FAST_LIB)
CORNER_SCALE_slow = 1.12
CORNER_SCALE_typ  = 1.00
CORNER_SCALE_fast = 0.88

# $(call layout_run,SCRIPT,CORNER,MODE,SDC,NAME)
# One session for each corner and mode. The report is shown, or the end of
# the log where the session wrote none.
define layout_run
	CHECK_DEF=$(LAYOUT_CHECK_DEF) CHECK_LEFS="$(LEF_FILES)" CHECK_LIBS="$(CORNER_LIBS_$(strip $(2)))" \
	CHECK_SDC=$(strip $(4)) CHECK_RC=$(PLATFORM_DIR)/setRC.tcl \
	CHECK_RCX_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules CHECK_CAP_SCALE=$(CORNER_SCALE_$(strip $(2))) \
	CHECK_CORNER=$(strip $(2)) CHECK_MODE=$(strip $(3)) CHECK_SKEW_LIMIT=$(SKEW_LIMIT) \
	CHECK_REPORT=$(LAYOUT_CHECK_DIR)/$(strip $(5)).txt \
	  openroad -no_splash -threads $(LAYOUT_THREADS) -exit $(1) > $(LAYOUT_CHECK_DIR)/$(strip $(5)).log 2>&1 || status=1; \
	cat $(LAYOUT_CHECK_DIR)/$(strip $(5)).txt 2>/dev/null \
	  || { tail -5 $(LAYOUT_CHECK_DIR)/$(strip $(5)).log; status=1; }; \

endef

# Hold buffers
HOLD_LIMIT_PCT ?= 8

check-hold-area: $(LAYOUT_CHECK_DONE)
	@mkdir -p $(LAYOUT_CHECK_DIR)
	python3 scripts/hold_area.py $(LAYOUT_CHECK_DEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
	  --limit-pct $(HOLD_LIMIT_PCT) --report $(LAYOUT_CHECK_DIR)/hold_area.txt

# The same check must reject a limit below the measured share
check-hold-area-fails: $(LAYOUT_CHECK_DONE)
	@mkdir -p $(CHECKS_DIR)
	if python3 scripts/hold_area.py $(LAYOUT_CHECK_DEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
	     --limit-pct 0.01 --report $(CHECKS_DIR)/hold_area_tight.txt > /dev/null; then \
	  echo "the hold-buffer check passed a limit of 0.01 %"; exit 1; fi
	@tail -1 $(CHECKS_DIR)/hold_area_tight.txt

# Skew and slack between core_clk and axi_clk. The timer counts the skew of
# the two trees in every slack, so the limit is a balance rule: 2% of the
# grade's core period (0.143 ns at 140 MHz, 0.125 ns at 160 MHz), the
# tolerance sign-off gives registers on port paths.
SKEW_LIMIT ?= $(shell awk 'BEGIN { printf "%.3f", 0.02 * $(CORE_PERIOD) }')
SKEW_CORNERS = slow fast

check-clock-skew: $(LAYOUT_CHECK_DONE)
	@mkdir -p $(LAYOUT_CHECK_DIR)
	status=0; \
	$(foreach corner,$(SKEW_CORNERS),$(call layout_run,scripts/clock_skew.tcl,$(corner),func,$(FUNC_SDC),clock_skew_$(corner))) \
	exit $$status

# The same check must reject a skew limit of 1 ps
check-clock-skew-fails: $(LAYOUT_CHECK_DONE)
	@mkdir -p $(CHECKS_DIR)
	if $(MAKE) --no-print-directory check-clock-skew SKEW_LIMIT=0.001 SKEW_CORNERS=slow \
	     LAYOUT_CHECK_DIR=$(CHECKS_DIR)/clock_skew_tight > $(CHECKS_DIR)/clock_skew_tight.log 2>&1; then \
	  echo "the skew check passed a limit of 1 ps"; exit 1; fi
	@grep -h 'pairs over' $(CHECKS_DIR)/clock_skew_tight/clock_skew_slow.txt

# Clock-path slew at every corner and mode
SLEW_SDC_func    ?= $(FUNC_SDC)
SLEW_SDC_shift   ?= $(SHIFT_SDC)
SLEW_SDC_capture ?= $(CAPTURE_SDC)
SLEW_RUNS        ?= func:slow func:typ func:fast shift:slow shift:typ shift:fast \
                    capture:slow capture:typ capture:fast

check-clock-slew: $(LAYOUT_CHECK_DONE)
	@mkdir -p $(LAYOUT_CHECK_DIR)
	status=0; \
	$(foreach run,$(SLEW_RUNS),$(call layout_run,scripts/clock_slew.tcl,$(lastword $(subst :, ,$(run))),\
	  $(firstword $(subst :, ,$(run))),$(SLEW_SDC_$(firstword $(subst :, ,$(run)))),\
	  clock_slew_$(subst :,_,$(run)))) \
	exit $$status

# The same check must reject func and capture constraints that limit clock
# slew to 20 ps, each run on its own
SLEW_FAIL_MODES = func capture

check-clock-slew-fails: $(LAYOUT_CHECK_DONE)
	@rm -rf $(CHECKS_DIR)/clock_slew_tight && mkdir -p $(CHECKS_DIR)
	if $(MAKE) --no-print-directory check-clock-slew SLEW_RUNS="$(SLEW_FAIL_MODES:=:slow)" \
	     SLEW_SDC_func=$(PROJECT_DIR)/tests/cases/checks/clock_slew_limit.sdc \
	     SLEW_SDC_capture=$(PROJECT_DIR)/tests/cases/checks/clock_slew_limit_capture.sdc \
	     LAYOUT_CHECK_DIR=$(CHECKS_DIR)/clock_slew_tight > $(CHECKS_DIR)/clock_slew_tight.log 2>&1; then \
	  echo "the clock slew check passed a limit of 20 ps"; exit 1; fi
	$(foreach mode,$(SLEW_FAIL_MODES),\
	  grep -H '^FAIL: [0-9]* clock pins over the limit' $(CHECKS_DIR)/clock_slew_tight/clock_slew_$(mode)_slow.txt &&) true

# It must also reject a copy of the constraints without the clock-path limit
SLEW_BARE_DIR = $(CHECKS_DIR)/constraints_without_slew_limit

check-clock-slew-no-limit-fails: $(LAYOUT_CHECK_DONE)
	@rm -rf $(SLEW_BARE_DIR) $(CHECKS_DIR)/clock_slew_no_limit && mkdir -p $(SLEW_BARE_DIR)
	cp $(SDC_FILES) $(SLEW_BARE_DIR)/
	sed -i '/^ *set_max_transition .*-clock_path/d' $(SLEW_BARE_DIR)/*.sdc
	! cmp -s $(FUNC_SDC) $(SLEW_BARE_DIR)/$(notdir $(FUNC_SDC))
	! cmp -s $(CAPTURE_SDC) $(SLEW_BARE_DIR)/$(notdir $(CAPTURE_SDC))
	if $(MAKE) --no-print-directory check-clock-slew SLEW_RUNS="$(SLEW_FAIL_MODES:=:slow)" \
	     SLEW_SDC_func=$(SLEW_BARE_DIR)/$(notdir $(FUNC_SDC)) \
	     SLEW_SDC_capture=$(SLEW_BARE_DIR)/$(notdir $(CAPTURE_SDC)) \
	     LAYOUT_CHECK_DIR=$(CHECKS_DIR)/clock_slew_no_limit > $(CHECKS_DIR)/clock_slew_no_limit.log 2>&1; then \
	  echo "the clock slew check passed constraints without a clock-path limit"; exit 1; fi
	$(foreach mode,$(SLEW_FAIL_MODES),grep -Hx 'FAIL: the constraints set no clock-path slew limit (set_max_transition -clock_path)' \
	  $(CHECKS_DIR)/clock_slew_no_limit/clock_slew_$(mode)_slow.txt &&) true

# Floorplan targets and the approved cell list on the final layout. The
# floorplan check counts every core cell in its placed utilization, so it
# reads a copy of the final layout without the fill cells.
check-final-floorplan: $(FINAL_DONE)
	@mkdir -p $(CHECKS_DIR)
	grep -v '^ *- [^ ]* sg13g2_fill_[0-9]* ' $(FINAL_DEF) > $(CHECKS_DIR)/final_without_fill.def
	$(FLOORPLAN_CHECK) $(CHECKS_DIR)/final_without_fill.def

check-final-cells: $(FINAL_DONE)
	python3 scripts/cell_list.py netlist $(FINAL_NETLIST)

# Hand-off LEF against the product's reference (LEF_REFERENCE), PIN by PIN
# and without the antenna statements: release 2.0 against release 1.2's,
# since the chip's slot and neighbours are the same, and the derivative
# against its own, written once from its pin list (both by lef_same.py)
lef-same: $(LAYOUT_DIR)/handoff.done
	python3 scripts/lef_same.py check $(LEF_REFERENCE) $(HANDOFF_DIR)/$(VIEW_NAME).lef

# The same check must reject a copy with one pin moved by 0.01 um
lef-same-fails: $(LAYOUT_DIR)/handoff.done
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/lef_same.py break $(HANDOFF_DIR)/$(VIEW_NAME).lef $(CHECKS_DIR)/lef_pin_moved.lef
	if python3 scripts/lef_same.py check $(LEF_REFERENCE) $(CHECKS_DIR)/lef_pin_moved.lef \
	     > $(CHECKS_DIR)/lef_pin_moved.txt; then \
	  echo "the LEF check passed a pin moved by 0.01 um"; exit 1; fi
	grep -h '^FAIL PIN clk differs' $(CHECKS_DIR)/lef_pin_moved.txt

# -----------------------------------------------------------------------------
# Full sign-off
# -----------------------------------------------------------------------------

OWN_CHECKS = check-scan-shift check-reset-known check-hold-area check-clock-skew \
             check-clock-slew check-final-floorplan check-final-cells spare-cells lef-same \
             closure-paths grade-paths atpg stil patterns patterns-untestable mbist-gate mbist-sample

# Own checks whose figures follow the clock periods, run again at 160 MHz
GRADE_CHECKS = check-clock-skew closure-paths grade-paths mbist-gate

# The chain report of the placed design also describes the final netlist,
# because the stages after placement do not restitch
FINAL_CHECKS = SCAN_NETLIST=$(FINAL_NETLIST) SCAN_DONE=$(FINAL_DONE) \
               RESET_NETLIST=$(FINAL_NETLIST) RESET_DONE=$(FINAL_DONE)

# From a clean checkout to GDS, then sign-off and every own check at
# 140 MHz, and for release 2.0 sign-off and the own checks that follow the
# clock at 160 MHz, on the same layout. Each check runs even after another
# has failed, and any failure fails the target. PRODUCT=koloa_thp_sq signs
# off the derivative.
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-run GRADE=140 SIGNOFF_OUT=$(PRODUCT_BUILD)/signoff/full || status=1; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check GRADE=140 $(FINAL_CHECKS) || { status=1; echo "=== $$check: FAIL"; }; \
	done; \
	for grade in $(filter-out 140,$(PRODUCT_GRADES)); do \
	  $(MAKE) --no-print-directory signoff-run GRADE=$$grade SIGNOFF_OUT=$(PRODUCT_BUILD)/signoff/full_$$grade \
	    || status=1; \
	  for check in $(GRADE_CHECKS); do \
	    echo "=== $$check at $$grade MHz"; \
	    $(MAKE) --no-print-directory $$check GRADE=$$grade $(FINAL_CHECKS) \
	      || { status=1; echo "=== $$check at $$grade MHz: FAIL"; }; \
	  done; \
	done; \
	exit $$status

# Release 2.3: both layouts from RTL to GDS, each final DEF byte for byte
# that of the record runs of release 2.3 with the ECO's clock-path slew
# step (run record Release 2.3 Clock-Path Slew),
# then sign-off with the release bars in func, shift and capture, every own
# check with the scan test and the gate-level memory test of the layout, and
# the failing cases of both tests. The two products run side by side, each
# with its own log in the release folder. The failing cases of the other own
# checks (make own-checks-fails) are run apart from it. Earlier releases are
# built from their own commits with their own release targets.
RELEASE_DEF_MD5_koloa_thp    = 7ffeb18eb5ad2edd66faa16a4f11f90e
RELEASE_DEF_MD5_koloa_thp_sq = 5a9546a64be71d986eefe0bf71424f81
RELEASE_DIR                  = $(BUILD_DIR)/release

layout-same: $(FINAL_DONE)
	echo "$(RELEASE_DEF_MD5_$(PRODUCT))  $(FINAL_DEF)" | md5sum -c -

# Failing cases of the scan test and of the memory test, which the release
# run makes for each layout
SCAN_TEST_FAILS   = atpg-unit atpg-fails stil-fails patterns-fails patterns-untestable-fails
MEMORY_TEST_FAILS = unit-mbist-fails mbist-gate-fails
TEST_FAILS        = $(SCAN_TEST_FAILS) $(MEMORY_TEST_FAILS)

scan-test-fails:
	status=0; \
	for check in $(TEST_FAILS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "=== $$check: FAIL"; }; \
	done; \
	exit $$status

release-product:
	status=0; \
	$(MAKE) --no-print-directory layout-same || status=1; \
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--release || status=1; \
	$(MAKE) --no-print-directory scan-test-fails || status=1; \
	exit $$status

release-2-3: celllist
	@mkdir -p $(RELEASE_DIR)
	status=0; \
	$(MAKE) --no-print-directory PRODUCT=koloa_thp release-product > $(RELEASE_DIR)/koloa_thp.log 2>&1 & \
	release_thp=$$!; \
	$(MAKE) --no-print-directory PRODUCT=koloa_thp_sq release-product > $(RELEASE_DIR)/koloa_thp_sq.log 2>&1 & \
	release_sq=$$!; \
	wait $$release_thp || status=1; \
	wait $$release_sq || status=1; \
	grep -H -E '^SIGNOFF |: OK$$|FAILED|^=== .*FAIL|^(PASS|FAIL)$$' $(RELEASE_DIR)/*.log; \
	exit $$status

own-checks-fails:
	$(MAKE) --no-print-directory check-scan-shift-fails check-reset-known-fails \
	  check-reset-known-fails-scan check-reset-known-fails-ports check-hold-area-fails \
	  check-clock-skew-fails check-clock-slew-fails check-clock-slew-no-limit-fails check-views-fails \
	  spare-cells-fails lef-same-fails atpg-unit atpg-fails stil-fails patterns-fails \
	  patterns-untestable-fails unit-mbist-fails mbist-gate-fails

.PHONY: scan-shift-sim check-scan-shift check-scan-shift-fails reset-known-sim check-reset-known \
        check-reset-known-fails check-reset-known-fails-scan check-reset-known-fails-ports \
        check-hold-area check-hold-area-fails check-clock-skew check-clock-skew-fails \
        check-clock-slew check-clock-slew-fails check-clock-slew-no-limit-fails check-final-floorplan \
        check-final-cells lef-same lef-same-fails signoff own-checks-fails \
        layout-same scan-test-fails release-product release-2-3
