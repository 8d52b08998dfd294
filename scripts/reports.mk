# -----------------------------------------------------------------------------
# reports.mk    Unit sizes and power, closure paths and spare cells
# -----------------------------------------------------------------------------

REPORTS_DIR = $(PRODUCT_BUILD)/reports$(GRADE_SUFFIX)
SRAM_LIBS_slow = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
SIGNOFF_FULL  ?= $(PRODUCT_BUILD)/signoff/full$(GRADE_SUFFIX)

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

# Power with every port idle and no estimate set arriving, from a simulation
# of the final netlist, timed on its layout with sign-off's typical
# parasitics. POWER_IDLE_NETLIST, _DEF and _SPEF may name another layout's.
POWER_IDLE_DIR     ?= $(REPORTS_DIR)/power_idle
POWER_IDLE_NETLIST ?= $(FINAL_NETLIST)
POWER_IDLE_DEF     ?= $(FINAL_DEF)
POWER_IDLE_SPEF    ?= $(SIGNOFF_FULL)/parasitics/typ_1p20V_25C.spef
POWER_IDLE_LIBS     = $(CELLLIST_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

power-idle: celllist
	@rm -rf $(POWER_IDLE_DIR) && mkdir -p $(POWER_IDLE_DIR)
	cd $(POWER_IDLE_DIR) && $(SIM_RUN) -notimingchecks $(SIM_CELLS)/sg13g2_udp.v $(SIM_CELLS)/sg13g2_stdcell.v \
	  $(SIM_MACROS) $(POWER_IDLE_NETLIST) $(PROJECT_DIR)/scripts/power_idle_tb.sv --top power_idle_tb --seed 1 \
	  > sim.log 2>&1 || { tail -20 $(POWER_IDLE_DIR)/sim.log; exit 1; }
	@grep 'BENCH' $(POWER_IDLE_DIR)/sim.log | tail -1 | grep -qx 'BENCH PASS' || { tail -20 $(POWER_IDLE_DIR)/sim.log; exit 1; }
	test -s $(POWER_IDLE_DIR)/power_idle.vcd
	POWER_DEF=$(POWER_IDLE_DEF) POWER_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" POWER_LIBS="$(POWER_IDLE_LIBS)" POWER_SDC=$(FUNC_SDC) \
	POWER_SPEF=$(POWER_IDLE_SPEF) POWER_VCD=$(POWER_IDLE_DIR)/power_idle.vcd POWER_SCOPE=power_idle_tb/dut \
	  openroad -no_splash -threads $(LAYOUT_THREADS) -exit scripts/power_idle.tcl > $(POWER_IDLE_DIR)/power.log 2>&1 \
	  || { tail -20 $(POWER_IDLE_DIR)/power.log; exit 1; }
	grep -q 'power_idle: done' $(POWER_IDLE_DIR)/power.log || { tail -20 $(POWER_IDLE_DIR)/power.log; exit 1; }
	@sed -n '/^Group/,/^Total/p' $(POWER_IDLE_DIR)/power.log | tee $(POWER_IDLE_DIR)/power.txt

# Power of a memory-test run: the gate-level memory test of the final
# netlist dumps the test of one macro (u_rot0a, the fifth of the order, from
# busy cycle 4 x 9,735), which is timed with the same parasitics and read
# as power-idle reads its window. The static drop of that power on each
# supply net is set beside sign-off's drop at the workload's power.
POWER_MBIST_DIR    ?= $(REPORTS_DIR)/power_mbist
POWER_MBIST_FROM   ?= 38940
POWER_MBIST_CYCLES ?= 9735

power-mbist: celllist
	@rm -rf $(POWER_MBIST_DIR) && mkdir -p $(POWER_MBIST_DIR)
	$(MBIST_GATE) access --netlist $(POWER_IDLE_NETLIST) --out $(POWER_MBIST_DIR)/mbist_access.sv \
	  > $(POWER_MBIST_DIR)/access.log || { cat $(POWER_MBIST_DIR)/access.log; exit 1; }
	$(MAKE) --no-print-directory mbist-gate-sim MBIST_RUN=$(POWER_MBIST_DIR) MBIST_RUN_NETLIST=$(POWER_IDLE_NETLIST) \
	  MBIST_GATE_PLUSARGS="+vcd=$(POWER_MBIST_DIR)/power_mbist.vcd +vcd_from=$(POWER_MBIST_FROM) +vcd_cycles=$(POWER_MBIST_CYCLES)"
	grep -q '^window $(POWER_MBIST_CYCLES) core cycles' $(POWER_MBIST_DIR)/sim.log
	test -s $(POWER_MBIST_DIR)/power_mbist.vcd
	POWER_DEF=$(POWER_IDLE_DEF) POWER_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" POWER_LIBS="$(POWER_IDLE_LIBS)" POWER_SDC=$(FUNC_SDC) \
	POWER_SPEF=$(POWER_IDLE_SPEF) POWER_VCD=$(POWER_MBIST_DIR)/power_mbist.vcd POWER_SCOPE=mbist_gate_tb/dut \
	POWER_IR_DIR=$(POWER_MBIST_DIR) \
	  openroad -no_splash -threads $(LAYOUT_THREADS) -exit scripts/power_idle.tcl > $(POWER_MBIST_DIR)/power.log 2>&1 \
	  || { tail -20 $(POWER_MBIST_DIR)/power.log; exit 1; }
	grep -q 'power_idle: done' $(POWER_MBIST_DIR)/power.log || { tail -20 $(POWER_MBIST_DIR)/power.log; exit 1; }
	@sed -n '/^Group/,/^Total/p' $(POWER_MBIST_DIR)/power.log | tee $(POWER_MBIST_DIR)/power.txt
	test "$$(grep -c '^ir_drop V[DS][DS] worst' $(POWER_MBIST_DIR)/power.log)" = 2 || { tail -20 $(POWER_MBIST_DIR)/power.log; exit 1; }
	@grep '^ir_drop' $(POWER_MBIST_DIR)/power.log | tee -a $(POWER_MBIST_DIR)/power.txt
	@python3 -c "import json,sys; f=json.load(open(sys.argv[1]))['figures']; \
	  print('workload ir_drop of sign-off (%s): %.3f mV %.3f %%' % (sys.argv[1], f['ir_drop_mv'], f['ir_drop_pct']))" \
	  $(SIGNOFF_FULL)/report.json | tee -a $(POWER_MBIST_DIR)/power.txt

# Each clock gate's place, branch and enable slack at the slow corner, and
# the clock tree cells by kind
CLOCK_GATES_DIR = $(REPORTS_DIR)/clock_gates

clock-gates: celllist
	@rm -rf $(CLOCK_GATES_DIR) && mkdir -p $(CLOCK_GATES_DIR)
	GATES_DEF=$(FINAL_DEF) GATES_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" GATES_LIBS="$(CORNER_LIBS_slow)" \
	GATES_SDC=$(FUNC_SDC) GATES_SPEF=$(SIGNOFF_FULL)/parasitics/slow_1p08V_125C.spef \
	GATES_OUT=$(CLOCK_GATES_DIR)/gates.txt \
	  openroad -no_splash -threads $(LAYOUT_THREADS) -exit scripts/clock_gates.tcl > $(CLOCK_GATES_DIR)/gates.log 2>&1 \
	  || { tail -20 $(CLOCK_GATES_DIR)/gates.log; exit 1; }
	grep -q 'clock_gates: done' $(CLOCK_GATES_DIR)/gates.log || { tail -20 $(CLOCK_GATES_DIR)/gates.log; exit 1; }
	python3 scripts/clock_gates.py $(CLOCK_GATES_DIR)/gates.txt | tee $(CLOCK_GATES_DIR)/summary.txt
	python3 scripts/clock_tree.py $(FINAL_NETLIST) | tee $(CLOCK_GATES_DIR)/tree.txt

# Five worst paths of each class, setup at the slow corner and hold at the
# fast corner in every mode, on sign-off's own parasitics
CLOSURE_DIR = $(REPORTS_DIR)/closure
CLOSURE_RUNS = func:slow:max func:fast:min shift:slow:max shift:fast:min capture:slow:max capture:fast:min
CORNER_NAME_slow = slow_1p08V_125C
CORNER_NAME_typ  = typ_1p20V_25C
CORNER_NAME_fast = fast_1p32V_m40C
CLOSURE_SDC_func    = $(FUNC_SDC)
CLOSURE_SDC_shift   = $(SHIFT_SDC)
CLOSURE_SDC_capture = $(CAPTURE_SDC)

closure-paths:
	@rm -rf $(CLOSURE_DIR) && mkdir -p $(CLOSURE_DIR)
	set -e; for run in $(CLOSURE_RUNS); do \
	  mode=$${run%%:*}; rest=$${run#*:}; corner=$${rest%%:*}; delay=$${rest#*:}; \
	  out=$(CLOSURE_DIR)/$${mode}_$${corner}_$${delay}; mkdir -p $$out; \
	  case $$corner in slow) libs="$(CORNER_LIBS_slow)"; name=$(CORNER_NAME_slow);; \
	                   typ)  libs="$(CORNER_LIBS_typ)";  name=$(CORNER_NAME_typ);; \
	                   fast) libs="$(CORNER_LIBS_fast)"; name=$(CORNER_NAME_fast);; \
	                   *) echo "unknown corner $$corner"; exit 1;; esac; \
	  case $$mode in func) sdc=$(CLOSURE_SDC_func);; shift) sdc=$(CLOSURE_SDC_shift);; \
	                 capture) sdc=$(CLOSURE_SDC_capture);; *) echo "unknown mode $$mode"; exit 1;; esac; \
	  PATHS_DEF=$(FINAL_DEF) PATHS_LEFS="$(LEF_FILES)" PATHS_LIBS="$$libs" PATHS_SDC=$$sdc \
	  PATHS_SPEF=$(SIGNOFF_FULL)/parasitics/$$name.spef PATHS_DELAY=$$delay PATHS_OUT=$$out \
	    openroad -no_splash -threads $(LAYOUT_THREADS) -exit scripts/closure_paths.tcl > $$out.log 2>&1 \
	    || { tail -20 $$out.log; exit 1; }; \
	  grep -q 'closure_paths: done' $$out.log || { tail -20 $$out.log; exit 1; }; \
	  python3 scripts/closure_paths.py $$out --title "$$mode mode, $$name, $$delay delay" \
	    > $$out.txt; \
	done
	@cat $(CLOSURE_DIR)/*.txt | cut -c1-200

# Worst path of every endpoint, sorted into the path groups of the speed
# grades (Koloa-THP Specification, section 7.4): setup at the slow corner in
# func and capture, and hold at the fast corner in every mode, on sign-off's
# own parasitics. GRADE_PATHS_DEF and SIGNOFF_FULL can name another layout.
GRADE_PATHS_DIR  = $(REPORTS_DIR)/grade_paths
GRADE_PATHS_DEF ?= $(FINAL_DEF)
GRADE_PATHS_ROOM = $(SETUP_BAR)
GRADE_PATHS_RUNS = func:slow:max:$(GRADE_PATHS_ROOM) func:fast:min:0.0 shift:fast:min:0.0 \
                   capture:slow:max:$(GRADE_PATHS_ROOM) capture:fast:min:0.0

grade-paths:
	@rm -rf $(GRADE_PATHS_DIR) && mkdir -p $(GRADE_PATHS_DIR)
	set -e; for run in $(GRADE_PATHS_RUNS); do \
	  IFS=: read mode corner delay room <<< "$$run"; \
	  out=$(GRADE_PATHS_DIR)/$${mode}_$${corner}_$${delay}; \
	  case $$corner in slow) libs="$(CORNER_LIBS_slow)"; name=$(CORNER_NAME_slow);; \
	                   typ)  libs="$(CORNER_LIBS_typ)";  name=$(CORNER_NAME_typ);; \
	                   fast) libs="$(CORNER_LIBS_fast)"; name=$(CORNER_NAME_fast);; \
	                   *) echo "unknown corner $$corner"; exit 1;; esac; \
	  case $$mode in func) sdc=$(FUNC_SDC);; shift) sdc=$(SHIFT_SDC);; capture) sdc=$(CAPTURE_SDC);; \
	                 *) echo "unknown mode $$mode"; exit 1;; esac; \
	  PATHS_DEF=$(GRADE_PATHS_DEF) PATHS_LEFS="$(LEF_FILES)" PATHS_LIBS="$$libs" PATHS_SDC=$$sdc \
	  PATHS_SPEF=$(SIGNOFF_FULL)/parasitics/$$name.spef PATHS_DELAY=$$delay PATHS_OUT=$$out.paths \
	    openroad -no_splash -threads $(LAYOUT_THREADS) -exit scripts/grade_paths.tcl > $$out.log 2>&1 \
	    || { tail -20 $$out.log; exit 1; }; \
	  grep -q 'grade_paths: done' $$out.log || { tail -20 $$out.log; exit 1; }; \
	  python3 scripts/grade_paths.py $$out.paths --room $$room \
	    --title "$(GRADE) MHz grade, $$mode mode, $$name, $$delay delay" > $$out.txt; \
	done
	@cat $(GRADE_PATHS_DIR)/*.txt

# Spare clusters and revision ties of flow/spare_places.csv in the final
# netlist, DEF and GDS, against the chains of the placed design, which the
# stages after placement keep. On a change of the base, SPARE_USED lists the
# spare cells that it uses, and the revision is read at the pins that the
# revision nets of SPARE_BASE_NETLIST load. Both stay empty for the base.
SPARE_DIR           = $(REPORTS_DIR)/spare_cells
SPARE_NETLIST      ?= $(FINAL_NETLIST)
SPARE_DEF          ?= $(FINAL_DEF)
SPARE_GDS          ?= $(FINAL_RESULTS)/6_final.gds
SPARE_CHAINS       ?= $(SCAN_CHAINS)
SPARE_REVISION     ?= 0x03
SPARE_USED         ?=
SPARE_BASE_NETLIST ?=
SPARE_LEFS          = $(CELL_LEF) $(SRAM_LEF)
PYTHON_EXE         ?= python3

# $(call spare_cells,NETLIST,DEF,REPORT)
define spare_cells
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 $(PYTHON_EXE) scripts/spare_cells.py check \
	  --netlist $(1) --def $(2) --gds $(SPARE_GDS) --chains $(SPARE_CHAINS) \
	  --places $(SPARE_PLACES) --grid $(SPARE_GRID) \
	  $(addprefix --lef ,$(SPARE_LEFS)) --tech-lef $(TECH_LEF) --revision $(SPARE_REVISION) \
	  $(addprefix --used ,$(SPARE_USED)) $(addprefix --base-netlist ,$(SPARE_BASE_NETLIST)) --report $(3)
endef

spare-cells:
	@rm -rf $(SPARE_DIR) && mkdir -p $(SPARE_DIR)
	$(call spare_cells,$(SPARE_NETLIST),$(SPARE_DEF),$(SPARE_DIR)/report.txt)

# The same report must fail on a copy of netlist and DEF without one spare
# cell, on one with a spare input cut from its tie net, and on a DEF with
# wires of another net over every Metal2 track of one open spare output. With
# a used list, it must also fail on a copy with an input of a spare that the
# list does not name moved to a net of the change, and on one without a used
# cell.
SPARE_FAILS_DIR     = $(REPORTS_DIR)/spare_cells_fails
SPARE_REMOVED       = spare_set.spare_c10.spare_xor2
SPARE_FLOATING      = spare_set.spare_c20.spare_nand2_0
SPARE_REWIRED       = spare_set.spare_c47.spare_nand2_0
SPARE_REWIRED_NET   = _03435_
SPARE_USED_REMOVED  = $(firstword $(shell sed -e 's/\#.*//' $(SPARE_USED)))
SPARE_REWIRED_FAIL  = $(SPARE_REWIRED) input A is on $(SPARE_REWIRED_NET), not on its tie net
SPARE_COVERED       = spare_set.spare_c10.spare_nand2_0
SPARE_COVER_NET     = scan_en
SPARE_COVER         = --cover $(SPARE_COVERED) Y $(SPARE_COVER_NET) $(addprefix --lef ,$(SPARE_LEFS)) \
                      --tech-lef $(TECH_LEF)

# $(call spare_fault,NAME,FAULT,PROBLEM[,VIEWS])
spare_copy = $(SPARE_FAILS_DIR)/$(1)/$(notdir $(2))

define spare_fault
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 $(PYTHON_EXE) scripts/spare_cells.py break \
	  --netlist $(SPARE_NETLIST) --def $(SPARE_DEF) --out $(SPARE_FAILS_DIR)/$(1) $(2)
	if $(call spare_cells,$(call spare_copy,$(1),$(SPARE_NETLIST)),$(call spare_copy,$(1),$(SPARE_DEF)),\
	     $(SPARE_FAILS_DIR)/$(1)/report.txt) > $(SPARE_FAILS_DIR)/$(1).log 2>&1; then \
	  echo "the spare-cell report passed the views with $(1)"; exit 1; fi
	$(foreach view,$(or $(4),netlist DEF),grep -Fx 'FAIL $(view): $(3)' $(SPARE_FAILS_DIR)/$(1)/report.txt &&) true
	@tail -1 $(SPARE_FAILS_DIR)/$(1)/report.txt
endef

spare-cells-fails:
	@rm -rf $(SPARE_FAILS_DIR) && mkdir -p $(SPARE_FAILS_DIR)
	$(call spare_fault,cell_removed,--remove $(SPARE_REMOVED),$(SPARE_REMOVED) is missing)
	$(call spare_fault,input_floating,--float $(SPARE_FLOATING) A,$(SPARE_FLOATING) input A is floating)
	$(call spare_fault,output_covered,$(SPARE_COVER),$(SPARE_COVERED) output Y cannot be reached by the router,DEF)
ifneq ($(SPARE_USED),)
	$(call spare_fault,unused_rewired,--move $(SPARE_REWIRED) A $(SPARE_REWIRED_NET),$(SPARE_REWIRED_FAIL))
	$(call spare_fault,used_removed,--remove $(SPARE_USED_REMOVED),$(SPARE_USED_REMOVED) is missing)
endif
	@echo "spare-cells-fails: PASS"

.PHONY: unit-cells unit-power power-idle power-mbist clock-gates closure-paths grade-paths spare-cells spare-cells-fails
