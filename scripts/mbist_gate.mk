# -----------------------------------------------------------------------------
# mbist_gate.mk    Memory test run on the final netlist
# -----------------------------------------------------------------------------

MBIST_GATE_DIR      = $(PRODUCT_BUILD)/mbist_gate
MBIST_GATE_NETLIST ?= $(FINAL_NETLIST)
MBIST_GATE_DONE    ?= $(FINAL_DONE)
MBIST_GATE          = python3 scripts/mbist_gate.py
MBIST_GATE_MODELS   = $(SIM_CELLS)/sg13g2_stdcell.v $(SIM_MACROS)

# A run takes about 1.3 cores, its build included, so three runs side by
# side stay within four
MBIST_GATE_JOBS    ?= 3

# Core edges with BUSY high, for ten macros of 9,728 operations and a drain
# of 7 cycles each
MBIST_GATE_CYCLES  ?= 97350

# -----------------------------------------------------------------------------
# One run
# -----------------------------------------------------------------------------

# MBIST_RUN is the folder of the run, holding its mbist_access.sv, and
# MBIST_RUN_NETLIST the netlist simulated
MBIST_GATE_PLUSARGS ?=

mbist-gate-sim:
	$(call simulate,$(MBIST_RUN)/sim.log,mbist_gate_tb,$(SIM_SRAM_FUNCTIONAL) $(SIM_MACROS) \
	  $(MBIST_RUN_NETLIST) $(MBIST_RUN)/mbist_access.sv scripts/mbist_gate_tb.sv \
	  +core_ns=$(CORE_PERIOD) +expect_cycles=$(MBIST_GATE_CYCLES) $(MBIST_GATE_PLUSARGS),1)

# $(call mbist_run,FOLDER,NETLIST,TITLE,ACCESS_OPTIONS,MAKE_SETTINGS)
# One shell line. The run is timed and judged in FOLDER/report.txt, and its
# status is that of the report.
define mbist_run
	mkdir -p $(1) && \
	$(MBIST_GATE) access --netlist $(2) $(4) --out $(1)/mbist_access.sv \
	  > $(1)/access.log || { cat $(1)/access.log; exit 1; }; \
	md5=$$(md5sum < $(2) | cut -d' ' -f1); start=$$(date +%s); \
	$(MAKE) --no-print-directory mbist-gate-sim MBIST_RUN=$(1) MBIST_RUN_NETLIST=$(2) $(5) \
	  > $(1)/make.log 2>&1; \
	status=$$?; echo $$(( $$(date +%s) - start )) > $(1)/seconds; \
	python3 scripts/sim_report.py --log $(1)/sim.log --status $$status --report $(1)/report.txt \
	  --title "$(3)" --input netlist=$(2) --input md5=$$md5 \
	  --input grade="$(GRADE) MHz, core clock $(CORE_PERIOD) ns" --input seconds=$$(cat $(1)/seconds) \
	  --keep '^(result|start write|simulated|error|array fault|arrays filled) '
endef

define mbist_grade_known
	@echo " $(PRODUCT_GRADES) " | grep -q " $(GRADE) " \
	  || { echo "$(VIEW_NAME) has no $(GRADE) MHz grade (grades: $(PRODUCT_GRADES))"; exit 1; }
endef

# -----------------------------------------------------------------------------
# Memory test of the final netlist
# -----------------------------------------------------------------------------

mbist-gate: $(MBIST_GATE_DONE)
	$(mbist_grade_known)
	@rm -rf $(MBIST_GATE_DIR)/grade$(GRADE)
	@$(call mbist_run,$(MBIST_GATE_DIR)/grade$(GRADE),$(MBIST_GATE_NETLIST),Memory test on the final netlist of $(VIEW_NAME) at $(GRADE) MHz)

# -----------------------------------------------------------------------------
# Failing cases
# -----------------------------------------------------------------------------

MBIST_FAILS = $(MBIST_GATE_DIR)/fails$(GRADE_SUFFIX)

# $(call mbist_expect_fail,CASE,NETLIST,ACCESS_OPTIONS,DIAGNOSIS)
# The run must fail, and its result must name the macro, address, bit and
# element given
define mbist_expect_fail
	if ( $(call mbist_run,$(MBIST_FAILS)/$(1),$(2),Memory test with $(1),$(3)) ) \
	     > $(MBIST_FAILS)/$(1).log 2>&1; then \
	  echo "$(1): the memory test passed"; status=1; \
	elif $(MBIST_GATE) caught --log $(MBIST_FAILS)/$(1)/sim.log $(4) > $(MBIST_FAILS)/$(1).caught 2>&1; then \
	  echo "$(1): $$(cat $(MBIST_FAILS)/$(1).caught)"; \
	else \
	  echo "$(1): $$(cat $(MBIST_FAILS)/$(1).caught)"; status=1; fi
endef

# Stuck cells in the first and the last macro of the order, macro pins tied
# in netlist copies (a write enable stuck high among them), and a cycle count
# that the good run cannot meet
mbist-gate-fails: $(MBIST_GATE_DONE)
	$(mbist_grade_known)
	@rm -rf $(MBIST_FAILS) && mkdir -p $(MBIST_FAILS)/din_rot1a $(MBIST_FAILS)/addr_est1 $(MBIST_FAILS)/wen_fbb
	$(MBIST_GATE) tie --netlist $(MBIST_GATE_NETLIST) --models $(MBIST_GATE_MODELS) --macro 6 \
	  --pin 'A_DIN[29]' --value 0 --out $(MBIST_FAILS)/din_rot1a/netlist.v
	$(MBIST_GATE) tie --netlist $(MBIST_GATE_NETLIST) --models $(MBIST_GATE_MODELS) --macro 3 \
	  --pin 'A_ADDR[3]' --value 1 --out $(MBIST_FAILS)/addr_est1/netlist.v
	$(MBIST_GATE) tie --netlist $(MBIST_GATE_NETLIST) --models $(MBIST_GATE_MODELS) --macro 9 \
	  --pin 'A_WEN' --value 1 --out $(MBIST_FAILS)/wen_fbb/netlist.v
	@status=0; \
	$(call mbist_expect_fail,cell_inbuf0,$(MBIST_GATE_NETLIST),--array-fault 0 0 0 0,--macro 0 --address 0 --bit 0 --element 2); \
	$(call mbist_expect_fail,cell_fbb,$(MBIST_GATE_NETLIST),--array-fault 9 200 33 1,--macro 9 --address 200 --bit 33 --element 1); \
	$(call mbist_expect_fail,din_rot1a,$(MBIST_FAILS)/din_rot1a/netlist.v,,--macro 6 --address 0 --bit 29 --element 2); \
	$(call mbist_expect_fail,addr_est1,$(MBIST_FAILS)/addr_est1/netlist.v,,--macro 3 --address 8 --bit 0 --element 1); \
	$(call mbist_expect_fail,wen_fbb,$(MBIST_FAILS)/wen_fbb/netlist.v,,--macro 9 --address 0 --bit 0 --element 1); \
	if ( $(call mbist_run,$(MBIST_FAILS)/cycles,$(MBIST_GATE_NETLIST),Memory test expecting one cycle more,,MBIST_GATE_CYCLES=$$(($(MBIST_GATE_CYCLES) + 1))) ) \
	     > $(MBIST_FAILS)/cycles.log 2>&1; then \
	  echo "cycles: the memory test passed a count one cycle off"; status=1; \
	elif grep -h '^error .*BUSY high for' $(MBIST_FAILS)/cycles/sim.log; then \
	  echo "cycles: failed as it must"; \
	else \
	  echo "cycles: failed for another reason: $$(tail -1 $(MBIST_FAILS)/cycles/report.txt)"; status=1; fi; \
	exit $$status

# -----------------------------------------------------------------------------
# Sample of the memory-blocked faults
# -----------------------------------------------------------------------------

MBIST_SAMPLE_DIR      = $(MBIST_GATE_DIR)/sample
MBIST_SAMPLE_FAULTS  ?= $(ATPG_DIR)/faults.txt
MBIST_SAMPLE_SUMMARY ?= $(ATPG_DIR)/summary.txt
MBIST_SAMPLE_COUNT   ?= 40
MBIST_SAMPLE_SEED    ?= 23
MBIST_SAMPLE_FILL    ?= 2301

# MBIST_CASE is a folder with netlist.v, which is removed after the run to
# save space. A detected fault fails the bench, so only the table judges.
# The arrays start from seeded words, as silicon does, so that a bit that
# is never written reads a value and not X.
mbist-sample-case:
	@$(call mbist_run,$(MBIST_CASE),$(MBIST_CASE)/netlist.v,Memory test with $(notdir $(MBIST_CASE)),--fill $(MBIST_SAMPLE_FILL)) \
	  > $(MBIST_CASE)/run.log 2>&1; \
	rm -f $(MBIST_CASE)/netlist.v; \
	echo "$(notdir $(MBIST_CASE)): $$(tail -1 $(MBIST_CASE)/report.txt)"

# Faults of classes UI and UM drawn from the scan fault list of the same
# netlist, one netlist copy and one run each
mbist-sample: $(MBIST_GATE_DONE)
	$(mbist_grade_known)
	@test -f $(MBIST_SAMPLE_FAULTS) || { echo "mbist-sample: no fault list $(MBIST_SAMPLE_FAULTS)"; exit 1; }
	@test -f $(MBIST_SAMPLE_SUMMARY) || { echo "mbist-sample: no summary $(MBIST_SAMPLE_SUMMARY)"; exit 1; }
	@rm -rf $(MBIST_SAMPLE_DIR) && mkdir -p $(MBIST_SAMPLE_DIR)
	$(MBIST_GATE) sample --netlist $(MBIST_GATE_NETLIST) --faults $(MBIST_SAMPLE_FAULTS) \
	  --summary $(MBIST_SAMPLE_SUMMARY) --models $(MBIST_GATE_MODELS) --count $(MBIST_SAMPLE_COUNT) \
	  --seed $(MBIST_SAMPLE_SEED) --out $(MBIST_SAMPLE_DIR)
	@start=$$(date +%s); \
	tr ' ' '\n' < $(MBIST_SAMPLE_DIR)/faults.txt | \
	  xargs -P $(MBIST_GATE_JOBS) -I {} $(MAKE) --no-print-directory mbist-sample-case \
	    MBIST_CASE=$(MBIST_SAMPLE_DIR)/{} > $(MBIST_SAMPLE_DIR)/cases.log 2>&1; \
	echo "$$(( $$(date +%s) - start )) s for $(MBIST_SAMPLE_COUNT) runs, $(MBIST_GATE_JOBS) at a time" \
	  > $(MBIST_SAMPLE_DIR)/time.txt
	$(MBIST_GATE) table --dir $(MBIST_SAMPLE_DIR) --count $(MBIST_SAMPLE_COUNT) --fill $(MBIST_SAMPLE_FILL) \
	  --report $(MBIST_SAMPLE_DIR)/report.txt
	@cat $(MBIST_SAMPLE_DIR)/time.txt

.PHONY: mbist-gate-sim mbist-gate mbist-gate-fails mbist-sample-case mbist-sample
