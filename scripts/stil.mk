# -----------------------------------------------------------------------------
# stil.mk    Test protocol and chain views in STIL
# -----------------------------------------------------------------------------

STIL_DIR      ?= $(PRODUCT_BUILD)/stil
STIL           = python3 scripts/stil.py

# The final netlist and its chain report by default. The stages after
# placement do not restitch, so the placed chain report also describes the
# final netlist, and the check holds it to the netlist chain by chain.
STIL_NETLIST  ?= $(FINAL_NETLIST)
STIL_CHAINS   ?= $(PLACED_DIR)/scan_chains.txt
STIL_DONE     ?= $(FINAL_DONE)
STIL_PATTERNS ?= $(PRODUCT_BUILD)/atpg/patterns.txt

STIL_PROTOCOL     = $(STIL_DIR)/$(VIEW_NAME)_protocol.stil
STIL_PATTERN_FILE = $(STIL_DIR)/$(VIEW_NAME)_patterns.stil

# -----------------------------------------------------------------------------
# Protocol, chains and patterns
# -----------------------------------------------------------------------------

# Protocol and chains alone, for a layout without patterns
stil-protocol: $(STIL_DONE)
	@mkdir -p $(STIL_DIR)
	$(STIL) protocol --netlist $(STIL_NETLIST) --view $(VIEW_NAME) --out $(STIL_PROTOCOL)
	$(STIL) check --netlist $(STIL_NETLIST) --chains $(STIL_CHAINS) --view $(VIEW_NAME) \
	  --protocol $(STIL_PROTOCOL) --report $(STIL_DIR)/protocol_report.txt

# The placed netlist is already stitched, so CI reads its chains back there
stil-placed: $(FLOW_DIR)/place.done
	$(MAKE) --no-print-directory stil-protocol STIL_NETLIST=$(PLACED_DIR)/placed.v \
	  STIL_DONE=$(FLOW_DIR)/place.done STIL_DIR=$(FLOW_DIR)/stil

stil: $(STIL_DONE) $(STIL_PATTERNS)
	@mkdir -p $(STIL_DIR)
	$(STIL) protocol --netlist $(STIL_NETLIST) --view $(VIEW_NAME) --out $(STIL_PROTOCOL)
	$(STIL) patterns --netlist $(STIL_NETLIST) --view $(VIEW_NAME) --interchange $(STIL_PATTERNS) \
	  --out $(STIL_PATTERN_FILE)
	$(STIL) check --netlist $(STIL_NETLIST) --chains $(STIL_CHAINS) --view $(VIEW_NAME) \
	  --protocol $(STIL_PROTOCOL) --interchange $(STIL_PATTERNS) --patterns $(STIL_PATTERN_FILE) \
	  --report $(STIL_DIR)/report.txt
	@ls -l $(STIL_PROTOCOL) $(STIL_PATTERN_FILE)

# -----------------------------------------------------------------------------
# Failing cases
# -----------------------------------------------------------------------------

STIL_FAILS = $(STIL_DIR)/fails

# $(call stil_rejects,NAME,CHAINS,PROTOCOL,PATTERNS,EXPECTED)
# The check must fail on the copy NAME, and its report must show why
define stil_rejects
	if $(STIL) check --netlist $(STIL_NETLIST) --chains $(2) --view $(VIEW_NAME) --protocol $(3) \
	     --interchange $(STIL_PATTERNS) --patterns $(4) --report $(STIL_FAILS)/$(1).txt \
	     > $(STIL_FAILS)/$(1).log 2>&1; then \
	  echo "the STIL check passed $(1)"; exit 1; fi
	grep -h -- '$(5)' $(STIL_FAILS)/$(1).txt
	@tail -1 $(STIL_FAILS)/$(1).txt

endef

stil-fails: $(STIL_DONE) $(STIL_PATTERNS)
	@rm -rf $(STIL_FAILS) && mkdir -p $(STIL_FAILS)
	$(STIL) protocol --netlist $(STIL_NETLIST) --view $(VIEW_NAME) --out $(STIL_FAILS)/protocol.stil
	$(STIL) patterns --netlist $(STIL_NETLIST) --view $(VIEW_NAME) --interchange $(STIL_PATTERNS) \
	  --out $(STIL_FAILS)/patterns.stil
	$(STIL) break swap --chain 1 $(STIL_FAILS)/protocol.stil $(STIL_FAILS)/cells_swapped.stil
	$(STIL) break scan-out --chain 1 $(STIL_FAILS)/protocol.stil $(STIL_FAILS)/scan_out_wrong.stil
	$(STIL) break report-swap --chain 1 $(STIL_CHAINS) $(STIL_FAILS)/chains_swapped.txt
	$(STIL) break flip --chain 1 $(STIL_FAILS)/patterns.stil $(STIL_FAILS)/load_bit_flipped.stil
	$(call stil_rejects,cells_swapped,$(STIL_CHAINS),$(STIL_FAILS)/cells_swapped.stil,$(STIL_FAILS)/patterns.stil,^    cell [0-9]* is )
	$(call stil_rejects,scan_out_wrong,$(STIL_CHAINS),$(STIL_FAILS)/scan_out_wrong.stil,$(STIL_FAILS)/patterns.stil,^    ports scan_in\[1\] scan_out\[2\])
	$(call stil_rejects,report_swapped,$(STIL_FAILS)/chains_swapped.txt,$(STIL_FAILS)/protocol.stil,$(STIL_FAILS)/patterns.stil,^    cell [0-9]* is )
	$(call stil_rejects,load_bit_flipped,$(STIL_CHAINS),$(STIL_FAILS)/protocol.stil,$(STIL_FAILS)/load_bit_flipped.stil,first difference)

.PHONY: stil-protocol stil-placed stil stil-fails
