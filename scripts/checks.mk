# -----------------------------------------------------------------------------
# checks.mk    Own sign-off checks
# -----------------------------------------------------------------------------

CHECKS_DIR = $(BUILD_DIR)/checks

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
# Control outputs after reset
# -----------------------------------------------------------------------------

RESET_RTL     ?= $(RTL_FILES)
RESET_NETLIST ?= $(NETLIST)
RESET_DONE    ?= $(NETLIST)
RESET_DIR     ?= $(CHECKS_DIR)/reset_known

reset-known-sim:
	$(call simulate,$(RESET_DIR)/$(RESET_VIEW).log,reset_known_tb,$(RESET_FILES) scripts/reset_known_tb.sv)

# $(call reset_known,VIEW,FILES)
define reset_known
	$(MAKE) --no-print-directory reset-known-sim RESET_VIEW=$(1) RESET_FILES="$(2)" RESET_DIR=$(RESET_DIR); \
	python3 scripts/sim_report.py --log $(RESET_DIR)/$(1).log --status $$? \
	  --report $(RESET_DIR)/$(1).txt --title "Control outputs after reset, $(1)" \
	  --input view=$(1) --keep '^output |^resets |^judged |control outputs'
endef

check-reset-known: $(RESET_DONE)
	@rm -rf $(RESET_DIR) && mkdir -p $(RESET_DIR)
	status=0; \
	$(call reset_known,rtl,$(SIM_MACROS) $(RESET_RTL)) || status=1; \
	$(call reset_known,netlist,$(SIM_MACROS) $(RESET_NETLIST)) || status=1; \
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

.PHONY: scan-shift-sim check-scan-shift check-scan-shift-fails reset-known-sim check-reset-known \
        check-reset-known-fails
