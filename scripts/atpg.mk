# -----------------------------------------------------------------------------
# atpg.mk    Stuck-at pattern generation of the final netlist
# -----------------------------------------------------------------------------

ATPG_DIR      = $(PRODUCT_BUILD)/atpg
ATPG_NETLIST ?= $(FINAL_NETLIST)
ATPG_CHAINS  ?= $(PLACED_DIR)/scan_chains.txt
ATPG_DONE    ?= $(FINAL_DONE)
ATPG_SEED    ?= 2201
ATPG_THREADS ?= 4
ATPG_LIB      = $(ATPG_DIR)/lib/libfaultsim.so
ATPG_LIBERTY  = --liberty $(CELLLIST_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                --liberty $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
ATPG_RUN      = python3 scripts/atpg.py --library $(ATPG_LIB) --seed $(ATPG_SEED) \
                --threads $(ATPG_THREADS)
ATPG_UNIT     = tests/cases/atpg

# -----------------------------------------------------------------------------
# Fault simulator and the SAT package
# -----------------------------------------------------------------------------

$(ATPG_LIB): scripts/atpg/faultsim.cpp
	mkdir -p $(@D)
	g++ -O2 -std=c++17 -shared -fPIC -pthread -o $@ $<

atpg-requirements:
	@python3 -c "import pysat" 2>/dev/null || python3 -m pip install -q -r requirements.txt \
	  || { echo "atpg: python-sat is missing and could not be installed (requirements.txt)"; exit 1; }
	@python3 -c "import pysat" || { echo "atpg: python-sat is missing"; exit 1; }

# -----------------------------------------------------------------------------
# Patterns of the final netlist
# -----------------------------------------------------------------------------

atpg: $(ATPG_DONE) $(ATPG_LIB) atpg-requirements $(CELLLIST)
	rm -rf $(ATPG_DIR)/run && mkdir -p $(ATPG_DIR)/run
	$(ATPG_RUN) --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) $(ATPG_LIBERTY) \
	  --out $(ATPG_DIR)/run > $(ATPG_DIR)/atpg.log 2>&1 \
	  || { tail -5 $(ATPG_DIR)/atpg.log; exit 1; }
	mv $(ATPG_DIR)/run/patterns.txt $(ATPG_DIR)/run/faults.txt $(ATPG_DIR)/run/summary.txt $(ATPG_DIR)/
	rmdir $(ATPG_DIR)/run
	md5sum $(ATPG_DIR)/patterns.txt
	grep -E '^(test|fault)_coverage_collapsed|^run_time_s' $(ATPG_DIR)/summary.txt

# -----------------------------------------------------------------------------
# Unit netlist with known classes
# -----------------------------------------------------------------------------

atpg-unit: $(ATPG_LIB) atpg-requirements $(CELLLIST)
	rm -rf $(ATPG_DIR)/unit && mkdir -p $(ATPG_DIR)/unit
	$(ATPG_RUN) --netlist $(ATPG_UNIT)/unit.v --chains $(ATPG_UNIT)/unit_chains.txt \
	  --liberty $(CELLLIST_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib --liberty $(ATPG_UNIT)/blackbox.lib \
	  --clocks clk:capture_core --resets rst_n --chain-count 1 --out $(ATPG_DIR)/unit \
	  > $(ATPG_DIR)/unit/atpg.log 2>&1 || { tail -5 $(ATPG_DIR)/unit/atpg.log; exit 1; }
	python3 scripts/atpg/compare_classes.py $(ATPG_UNIT)/expected.txt $(ATPG_DIR)/unit/faults.txt

# -----------------------------------------------------------------------------
# Failing cases
# -----------------------------------------------------------------------------

# Each bad input must stop the generator with its own message
ATPG_FAILS = $(ATPG_DIR)/fails

define atpg_expect_fail
	if $(ATPG_RUN) $(1) --out $(ATPG_FAILS)/out > $(ATPG_FAILS)/$(2).log 2>&1; then \
	  echo "atpg passed $(2)"; exit 1; fi
	grep -q "$(3)" $(ATPG_FAILS)/$(2).log || { echo "atpg failed $(2) for another reason"; \
	  tail -3 $(ATPG_FAILS)/$(2).log; exit 1; }
	@echo "atpg rejects $(2): $$(tail -1 $(ATPG_FAILS)/$(2).log)"
endef

atpg-fails: $(ATPG_DONE) $(ATPG_LIB) atpg-requirements $(CELLLIST)
	rm -rf $(ATPG_FAILS) && mkdir -p $(ATPG_FAILS)
	sed '0,/ sg13g2_nand2_1 /s// sg13g2_nand2_9 /' $(ATPG_NETLIST) > $(ATPG_FAILS)/unknown_cell.v
	$(call atpg_expect_fail,--netlist $(ATPG_FAILS)/unknown_cell.v --chains $(ATPG_CHAINS) \
	  $(ATPG_LIBERTY),unknown_cell,unknown cell type sg13g2_nand2_9)
	awk '/^chain 1 / && !swapped { if (held) { print; print held; swapped = 1; next } \
	  held = $$0; next } { print }' $(ATPG_CHAINS) > $(ATPG_FAILS)/swapped_chains.txt
	$(call atpg_expect_fail,--netlist $(ATPG_NETLIST) --chains $(ATPG_FAILS)/swapped_chains.txt \
	  $(ATPG_LIBERTY),swapped_chains,chain 1 cell 0: netlist has)
	sed 's/\.RESET_B(reset)/.RESET_B(q0)/' $(ATPG_UNIT)/unit.v > $(ATPG_FAILS)/flop_reset.v
	$(call atpg_expect_fail,--netlist $(ATPG_FAILS)/flop_reset.v \
	  --chains $(ATPG_UNIT)/unit_chains.txt --clocks clk:capture_core --resets rst_n \
	  --chain-count 1 --liberty $(CELLLIST_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --liberty $(ATPG_UNIT)/blackbox.lib,flop_reset,depends on more than the reset ports)

.PHONY: atpg atpg-unit atpg-fails atpg-requirements
