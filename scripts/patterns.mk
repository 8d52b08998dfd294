# -----------------------------------------------------------------------------
# patterns.mk    Gate-level check of the scan patterns
# -----------------------------------------------------------------------------

PATTERN_DIR      = $(PRODUCT_BUILD)/patterns
PATTERN_NETLIST ?= $(FINAL_NETLIST)
PATTERN_CHAINS  ?= $(PLACED_DIR)/scan_chains.txt
PATTERN_DONE    ?= $(FINAL_DONE)
PATTERN_SIM      = python3 scripts/pattern_sim.py

# The STIL pattern file by default; PATTERN_FORMAT=records reads an
# interchange file instead
PATTERN_FORMAT  ?= stil
PATTERN_INPUT   ?= $(STIL_PATTERN_FILE)

# The first patterns of each procedure shift through the chains, the rest
# are set and read at the flops. PATTERN_SERIAL=all shifts every pattern.
PATTERN_SERIAL  ?= 2

# -----------------------------------------------------------------------------
# One simulation
# -----------------------------------------------------------------------------

# PATTERN_RUN: folder written by pattern_sim.py prepare; PATTERN_PART:
# serial or direct; PATTERN_RUN_NETLIST: the netlist simulated
pattern-run:
	$(call simulate,$(PATTERN_RUN)/$(PATTERN_PART)/sim.log,pattern_tb,$(SIM_MACROS) $(PATTERN_RUN_NETLIST) \
	  $(PATTERN_RUN)/pattern_setup.sv $(PATTERN_RUN)/pattern_dut.sv $(PATTERN_RUN)/$(PATTERN_PART)/pattern_cells.sv \
	  scripts/pattern_tb.sv +vectors=$(PATTERN_RUN)/$(PATTERN_PART)/vectors.txt $(PATTERN_PLUSARGS),1)

# $(call pattern_check,FOLDER,NETLIST,TITLE,REPORT)
# Every part of a prepared folder is simulated, timed and judged together
define pattern_check
	for part in $$(cat $(1)/runs.txt); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory pattern-run PATTERN_RUN=$(1) PATTERN_PART=$$part \
	    PATTERN_RUN_NETLIST=$(2) PATTERN_PLUSARGS="$(PATTERN_PLUSARGS)" > $(1)/$$part/make.log 2>&1; \
	  echo $$? > $(1)/$$part/status; \
	  echo $$(( $$(date +%s) - start )) > $(1)/$$part/seconds; \
	done; \
	$(PATTERN_SIM) report --dir $(1) --report $(4) --title "$(3)"
endef

# -----------------------------------------------------------------------------
# Patterns of the final netlist
# -----------------------------------------------------------------------------

patterns: $(PATTERN_DONE)
	@test -f $(PATTERN_INPUT) || { echo "patterns: no pattern file $(PATTERN_INPUT)"; exit 1; }
	@rm -rf $(PATTERN_DIR)/release $(PATTERN_DIR)/report.txt && mkdir -p $(PATTERN_DIR)/release
	$(PATTERN_SIM) prepare --$(PATTERN_FORMAT) $(PATTERN_INPUT) --netlist $(PATTERN_NETLIST) \
	  --chains $(PATTERN_CHAINS) --serial $(PATTERN_SERIAL) --out $(PATTERN_DIR)/release
	$(call pattern_check,$(PATTERN_DIR)/release,$(PATTERN_NETLIST),Scan patterns on the final netlist of $(VIEW_NAME),$(PATTERN_DIR)/report.txt)

# -----------------------------------------------------------------------------
# Failing cases
# -----------------------------------------------------------------------------

PATTERN_FAILS     = $(PATTERN_DIR)/fails
PATTERN_FAULTS   ?= $(ATPG_DIR)/faults.txt
PATTERN_SAMPLE   ?= 5
PATTERN_SEED     ?= 27
PATTERN_JOBS     ?= 4
PATTERN_MODELS    = $(SIM_CELLS)/sg13g2_stdcell.v $(SIM_MACROS)

# PATTERN_CASE: a folder under fails with expect.txt, and a netlist copy or
# patterns of its own. The check must fail there, and its logs must hold a
# mismatch at the pattern and place named. Each case stops at that pattern.
pattern-case: PATTERN_PLUSARGS = +report_limit=100000
pattern-case:
	@last=$$(head -1 $(PATTERN_CASE)/expect.txt | cut -d' ' -f1); \
	if [ -f $(PATTERN_CASE)/patterns.stil ]; then source="--stil $(PATTERN_CASE)/patterns.stil"; \
	elif [ -f $(PATTERN_CASE)/records.txt ]; then source="--records $(PATTERN_CASE)/records.txt"; \
	else source="--records $(PATTERN_FAILS)/records.txt"; fi; \
	$(PATTERN_SIM) prepare $$source --netlist $(PATTERN_NETLIST) --serial $(PATTERN_SERIAL) \
	  --last $$last --out $(PATTERN_CASE)/run > $(PATTERN_CASE)/prepare.log || exit 1; \
	netlist=$(PATTERN_CASE)/netlist.v; [ -f $$netlist ] || netlist=$(PATTERN_NETLIST); \
	if ( $(call pattern_check,$(PATTERN_CASE)/run,$$netlist,Scan patterns on $(notdir $(PATTERN_CASE)),$(PATTERN_CASE)/report.txt) ) \
	     > $(PATTERN_CASE)/check.log 2>&1; then \
	  echo "$(notdir $(PATTERN_CASE)): the pattern check passed"; exit 1; fi; \
	$(PATTERN_SIM) caught --log $(PATTERN_CASE)/run/*/sim.log --expect $(PATTERN_CASE)/expect.txt \
	  > $(PATTERN_CASE)/caught.txt 2>&1 || { echo "$(notdir $(PATTERN_CASE)): $$(cat $(PATTERN_CASE)/caught.txt)"; exit 1; }; \
	echo "$(notdir $(PATTERN_CASE)): $$(tail -1 $(PATTERN_CASE)/report.txt)"; \
	echo "$(notdir $(PATTERN_CASE)): $$(cat $(PATTERN_CASE)/caught.txt)"

# Bad inputs: netlist copies with a detected stuck-at fault each, a copy
# with a cell output left open ahead of a compared flop, and the patterns
# with one expected bit flipped
patterns-fails: $(PATTERN_DONE)
	@test -f $(PATTERN_INPUT) || { echo "patterns-fails: no pattern file $(PATTERN_INPUT)"; exit 1; }
	@test -f $(PATTERN_FAULTS) || { echo "patterns-fails: no fault list $(PATTERN_FAULTS)"; exit 1; }
	@rm -rf $(PATTERN_FAILS) && mkdir -p $(PATTERN_FAILS)/undriven $(PATTERN_FAILS)/flipped
	$(if $(filter stil,$(PATTERN_FORMAT)),$(STIL) records,cat) $(PATTERN_INPUT) > $(PATTERN_FAILS)/records.txt
	$(PATTERN_SIM) faults --faults $(PATTERN_FAULTS) --netlist $(PATTERN_NETLIST) --models $(PATTERN_MODELS) \
	  --count $(PATTERN_SAMPLE) --seed $(PATTERN_SEED) --out $(PATTERN_FAILS)
	$(PATTERN_SIM) undriven --records $(PATTERN_FAILS)/records.txt --netlist $(PATTERN_NETLIST) \
	  --models $(PATTERN_MODELS) --seed $(PATTERN_SEED) --out $(PATTERN_FAILS)/undriven/netlist.v \
	  --expect $(PATTERN_FAILS)/undriven/expect.txt
	$(PATTERN_SIM) flip --records $(PATTERN_FAILS)/records.txt --seed $(PATTERN_SEED) \
	  --out $(PATTERN_FAILS)/flipped/records.txt --expect $(PATTERN_FAILS)/flipped/expect.txt
	$(if $(filter stil,$(PATTERN_FORMAT)),$(STIL) patterns --netlist $(PATTERN_NETLIST) --view $(VIEW_NAME) \
	  --interchange $(PATTERN_FAILS)/flipped/records.txt --out $(PATTERN_FAILS)/flipped/patterns.stil)
	echo $$(cat $(PATTERN_FAILS)/faults.txt) undriven flipped | tr ' ' '\n' | \
	  xargs -P $(PATTERN_JOBS) -I {} $(MAKE) --no-print-directory pattern-case PATTERN_CASE=$(PATTERN_FAILS)/{} \
	  > $(PATTERN_FAILS)/cases.log 2>&1; \
	  status=$$?; sort $(PATTERN_FAILS)/cases.log; exit $$status

# -----------------------------------------------------------------------------
# Faults classed untestable
# -----------------------------------------------------------------------------

PATTERN_UNTESTABLE        ?= $(PATTERN_DIR)/untestable
PATTERN_UNTESTABLE_SAMPLE ?= 6

# PATTERN_CASE: a folder with a netlist copy, on which every pattern must
# pass, or the fault was not untestable
pattern-quiet-case:
	@$(PATTERN_SIM) prepare --records $(PATTERN_RECORDS) --netlist $(PATTERN_NETLIST) --serial $(PATTERN_SERIAL) \
	  --out $(PATTERN_CASE)/run > $(PATTERN_CASE)/prepare.log || exit 1; \
	if ( $(call pattern_check,$(PATTERN_CASE)/run,$(PATTERN_CASE)/netlist.v,Scan patterns on $(notdir $(PATTERN_CASE)),$(PATTERN_CASE)/report.txt) ) \
	     > $(PATTERN_CASE)/check.log 2>&1; then \
	  echo "$(notdir $(PATTERN_CASE)): not detected by any pattern: $$(cat $(PATTERN_CASE)/fault.txt)"; \
	else \
	  echo "$(notdir $(PATTERN_CASE)): FAIL: $$(cat $(PATTERN_CASE)/fault.txt)"; \
	  echo "$(notdir $(PATTERN_CASE)): $$(grep -h -m1 '^mismatch' $(PATTERN_CASE)/run/*/sim.log || tail -1 $(PATTERN_CASE)/report.txt)"; \
	  exit 1; fi

# A sample of the untestable and redundant faults, one of each class first,
# each in a netlist copy that every pattern runs on
patterns-untestable: $(PATTERN_DONE)
	@test -f $(PATTERN_INPUT) || { echo "patterns-untestable: no pattern file $(PATTERN_INPUT)"; exit 1; }
	@test -f $(PATTERN_FAULTS) || { echo "patterns-untestable: no fault list $(PATTERN_FAULTS)"; exit 1; }
	@rm -rf $(PATTERN_UNTESTABLE) && mkdir -p $(PATTERN_UNTESTABLE)
	$(if $(filter stil,$(PATTERN_FORMAT)),$(STIL) records,cat) $(PATTERN_INPUT) > $(PATTERN_UNTESTABLE)/records.txt
	$(PATTERN_SIM) faults --untestable --faults $(PATTERN_FAULTS) --netlist $(PATTERN_NETLIST) \
	  --models $(PATTERN_MODELS) --count $(PATTERN_UNTESTABLE_SAMPLE) --seed $(PATTERN_SEED) --out $(PATTERN_UNTESTABLE)
	tr ' ' '\n' < $(PATTERN_UNTESTABLE)/faults.txt | \
	  xargs -P $(PATTERN_JOBS) -I {} $(MAKE) --no-print-directory pattern-quiet-case \
	    PATTERN_CASE=$(PATTERN_UNTESTABLE)/{} PATTERN_RECORDS=$(PATTERN_UNTESTABLE)/records.txt \
	  > $(PATTERN_UNTESTABLE)/cases.log 2>&1; \
	  status=$$?; sort $(PATTERN_UNTESTABLE)/cases.log; exit $$status

# The same check must reject a detected fault relabelled as behind a tie
patterns-untestable-fails: $(PATTERN_DONE)
	@test -f $(PATTERN_FAULTS) || { echo "patterns-untestable-fails: no fault list $(PATTERN_FAULTS)"; exit 1; }
	@mkdir -p $(PATTERN_DIR)
	$(PATTERN_SIM) relabel --faults $(PATTERN_FAULTS) --seed $(PATTERN_SEED) --out $(PATTERN_DIR)/relabelled.txt
	if $(MAKE) --no-print-directory patterns-untestable PATTERN_FAULTS=$(PATTERN_DIR)/relabelled.txt \
	     PATTERN_UNTESTABLE_SAMPLE=1 PATTERN_UNTESTABLE=$(PATTERN_DIR)/untestable_relabelled \
	     > $(PATTERN_DIR)/untestable_relabelled.log 2>&1; then \
	  echo "the untestable check passed a fault that a pattern detects"; exit 1; fi
	@grep -h '^fault_0: ' $(PATTERN_DIR)/untestable_relabelled/cases.log

.PHONY: pattern-run patterns pattern-case patterns-fails pattern-quiet-case patterns-untestable \
        patterns-untestable-fails
