# -----------------------------------------------------------------------------
# mbist.mk    Fault testbench and mutants of the memory test
# -----------------------------------------------------------------------------

MBIST_UNIT_DIR = $(BUILD_DIR)/mbist_unit
MBIST_SOURCES  = $(SIM_SRAM_FUNCTIONAL) $(SIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(SIM_SRAM)/$(SRAM).v -f tests/unit/mbist/files.f

# -----------------------------------------------------------------------------
# Fault campaign
# -----------------------------------------------------------------------------

# The wrapper's request paths alone, then the whole top in three parts run
# side by side: good memories at 160 and 140 MHz, every fault of the list in
# each of the ten macros, and the start, reject and reset cases
MBIST_PARTS       = 0 1 2
MBIST_PART_ARGS_0 = +last=129 +no_control
MBIST_PART_ARGS_1 = +first=130 +last=274 +no_good +no_control
MBIST_PART_ARGS_2 = +first=275 +no_good

unit-mbist:
	@rm -f $(MBIST_UNIT_DIR)/tb_mbist_*.log
	$(MAKE) --no-print-directory -j 3 mbist-sram-path $(addprefix mbist-part-,$(MBIST_PARTS))
	@grep -hE '^(GOOD|CONTROL|faults)' $(addprefix $(MBIST_UNIT_DIR)/tb_mbist_,$(addsuffix .log,$(MBIST_PARTS)))
	python3 tests/unit/mbist/fault_table.py $(addprefix $(MBIST_UNIT_DIR)/tb_mbist_,$(addsuffix .log,$(MBIST_PARTS)))

mbist-sram-path:
	$(call simulate,$(MBIST_UNIT_DIR)/tb_sram_path.log,tb_sram_path,$(SIM_SRAM_FUNCTIONAL) \
	  $(SIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SIM_SRAM)/$(SRAM).v rtl/thp_clock_gate.sv rtl/thp_sram.sv \
	  tests/unit/mbist/tb_sram_path.sv,1)

mbist-part-%:
	$(call simulate,$(MBIST_UNIT_DIR)/tb_mbist_$*.log,tb_mbist,$(MBIST_SOURCES) $(MBIST_PART_ARGS_$*),1)

# The bench must fail when every expected diagnosis names the next macro,
# and when a copy of the controller has its compare stuck at pass
MBIST_BROKEN_DIR = $(MBIST_UNIT_DIR)/broken

unit-mbist-fails:
	$(call simulate_fails,$(MBIST_UNIT_DIR)/wrong_macro.log,tb_mbist,\
	  $(MBIST_SOURCES) +no_good +no_control +sample=1 +shift_macro=1,1)
	test "$$(grep -c 'BENCH ERROR.*expected' $(MBIST_UNIT_DIR)/wrong_macro.log)" -eq 10
	@rm -rf $(MBIST_BROKEN_DIR) && mkdir -p $(MBIST_BROKEN_DIR)
	sed 's/assign failing = read_pipe\[3\] & (|mismatch);/assign failing = 1'"'"'b0;/' \
	  rtl/thp_mbist.sv > $(MBIST_BROKEN_DIR)/thp_mbist.sv
	! cmp -s rtl/thp_mbist.sv $(MBIST_BROKEN_DIR)/thp_mbist.sv
	sed -e 's:^rtl/thp_mbist.sv:$(MBIST_BROKEN_DIR)/thp_mbist.sv:' rtl/files.f > $(MBIST_BROKEN_DIR)/rtl.f
	printf -- '-f %s\ntests/unit/mbist/tb_mbist.sv\n' $(MBIST_BROKEN_DIR)/rtl.f > $(MBIST_BROKEN_DIR)/files.f
	$(call simulate_fails,$(MBIST_BROKEN_DIR)/compare_stuck.log,tb_mbist,\
	  $(SIM_SRAM_FUNCTIONAL) $(SIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SIM_SRAM)/$(SRAM).v \
	  -f $(MBIST_BROKEN_DIR)/files.f +no_good +no_control +sample=1,1)
	grep -c 'MISS' $(MBIST_BROKEN_DIR)/compare_stuck.log

# -----------------------------------------------------------------------------
# Mutants
# -----------------------------------------------------------------------------

MBIST_MUTANT_JOBS ?= 3

mbist-mutants:
	python3 tests/unit/mbist/mutants.py --build $(MBIST_UNIT_DIR)/mutants --jobs $(MBIST_MUTANT_JOBS) \
	  --sim "$(SIM_COMMAND) $(SIM_SRAM_FUNCTIONAL)" --cells $(SIM_CELLS) --sram $(SIM_SRAM)

.PHONY: unit-mbist unit-mbist-fails mbist-mutants mbist-sram-path
