# -----------------------------------------------------------------------------
# reports.mk    Unit sizes, unit power and closure paths
# -----------------------------------------------------------------------------

REPORTS_DIR = $(BUILD_DIR)/reports
SRAM_LIBS_slow = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
SIGNOFF_FULL  ?= $(BUILD_DIR)/signoff/full

# Logic cells and registers of each unit in the synthesized netlist, with
# the engine broken down by its parts
unit-cells: $(NETLIST)
	@mkdir -p $(REPORTS_DIR)
	python3 scripts/unit_cells.py $(NETLIST) --liberty $(SLOW_LIB) --liberty $(SRAM_LIBS_slow) \
	  | tee $(REPORTS_DIR)/unit_cells.txt
	python3 scripts/unit_cells.py $(NETLIST) --liberty $(SLOW_LIB) --liberty $(SRAM_LIBS_slow) \
	  --within u_factor > $(REPORTS_DIR)/unit_cells_engine.txt
	python3 scripts/unit_cells.py $(NETLIST) --liberty $(SLOW_LIB) --liberty $(SRAM_LIBS_slow) \
	  --within u_factor.u_cordic > $(REPORTS_DIR)/unit_cells_cordic.txt
	@head -12 $(REPORTS_DIR)/unit_cells_engine.txt

# Workload power of each unit, from the whole sign-off run of the final layout
unit-power:
	@mkdir -p $(REPORTS_DIR)
	python3 scripts/unit_power.py $(SIGNOFF_FULL)/power/instances.tsv --netlist $(FINAL_NETLIST) \
	  --liberty $(SLOW_LIB) --liberty $(SRAM_LIBS_slow) | tee $(REPORTS_DIR)/unit_power.txt

# Five worst paths of each class, setup at the slow corner and hold at the
# fast corner in both modes, on sign-off's own parasitics
CLOSURE_DIR = $(REPORTS_DIR)/closure
CLOSURE_RUNS = func:slow:max func:fast:min shift:slow:max shift:fast:min
CORNER_NAME_slow = slow_1p08V_125C
CORNER_NAME_fast = fast_1p32V_m40C
CLOSURE_SDC_func  = $(FUNC_SDC)
CLOSURE_SDC_shift = $(SHIFT_SDC)

closure-paths:
	@rm -rf $(CLOSURE_DIR) && mkdir -p $(CLOSURE_DIR)
	set -e; for run in $(CLOSURE_RUNS); do \
	  mode=$${run%%:*}; rest=$${run#*:}; corner=$${rest%%:*}; delay=$${rest#*:}; \
	  out=$(CLOSURE_DIR)/$${mode}_$${corner}_$${delay}; mkdir -p $$out; \
	  case $$corner in slow) libs="$(CORNER_LIBS_slow)";; fast) libs="$(CORNER_LIBS_fast)";; esac; \
	  case $$mode in func) sdc=$(CLOSURE_SDC_func);; shift) sdc=$(CLOSURE_SDC_shift);; esac; \
	  case $$corner in slow) name=$(CORNER_NAME_slow);; fast) name=$(CORNER_NAME_fast);; esac; \
	  PATHS_DEF=$(FINAL_DEF) PATHS_LEFS="$(LEF_FILES)" PATHS_LIBS="$$libs" PATHS_SDC=$$sdc \
	  PATHS_SPEF=$(SIGNOFF_FULL)/parasitics/$$name.spef PATHS_DELAY=$$delay PATHS_OUT=$$out \
	    openroad -no_splash -threads $(LAYOUT_THREADS) -exit scripts/closure_paths.tcl > $$out.log 2>&1 \
	    || { tail -20 $$out.log; exit 1; }; \
	  grep -q 'closure_paths: done' $$out.log || { tail -20 $$out.log; exit 1; }; \
	  python3 scripts/closure_paths.py $$out --title "$$mode mode, $$name, $$delay delay" \
	    > $$out.txt; \
	done
	@cat $(CLOSURE_DIR)/*.txt | cut -c1-200

.PHONY: unit-cells unit-power closure-paths
