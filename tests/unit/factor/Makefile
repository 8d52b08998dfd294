# ---------------------------------------------------------------------------
# Makefile    Factorization engine unit bench
# ---------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/factor
FILES   := $(ROOT)/tests/unit/factor/files.f
THREADS ?= 2
CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MODELS  := $(CELLS)/sg13g2_udp.v $(CELLS)/sg13g2_stdcell.v

.PHONY: all model vectors verilator sim faults

all: model verilator sim faults

model:
	cd $(ROOT) && python3 tests/unit/factor/check_model.py

vectors:
	cd $(ROOT) && python3 tests/unit/factor/gen_vectors.py

verilator:
	mkdir -p $(BUILD)/verilator
	cd $(ROOT) && verilator --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps \
	    -DFUNCTIONAL --top-module tb_factor $(MODELS) -f $(FILES) --Mdir $(BUILD)/verilator -o tb_factor
	cd $(ROOT) && $(BUILD)/verilator/tb_factor | tee $(BUILD)/verilator.log
	grep -qx "BENCH PASS" $(BUILD)/verilator.log

# SIM_RUN comes from the tool include
sim:
	test -n "$(SIM_RUN)"
	mkdir -p $(BUILD)
	cd $(ROOT) && $(SIM_RUN) -DFUNCTIONAL -top tb_factor $(MODELS) -f $(FILES) | tee $(BUILD)/sim.log
	grep -qx "BENCH PASS" $(BUILD)/sim.log

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------
# Each fault is a sed edit of one line of an RTL file, built in place of the
# original. The bench must fail on every copy, and an edit that changes no
# line, or more than one, fails the step. Most gates held open leave the
# results intact, so only the gate checks can see them.
FAULTS := stage_open stage_late output_early operation_open scoreboard_open angle_open word_open \
          address_open mask_open division_last rotation_open feedback_open counter_open
FAULT_DIR := $(BUILD)/faults

stage_open.file      := thp_cordic.sv
stage_open.edit      := s/(valid\[i\])/(1'b1)/
stage_late.file      := thp_cordic.sv
stage_late.edit      := s/(valid\[i\])/(valid[i + 1])/
output_early.file    := thp_cordic.sv
output_early.edit    := s/(gain_valid)/(valid[ITERATIONS])/
operation_open.file  := thp_factor.sv
operation_open.edit  := s/(op_load),/(1'b1),/
scoreboard_open.file := thp_factor.sv
scoreboard_open.edit := s/(!rst_n || issue || done_valid)/(1'b1)/
angle_open.file      := thp_factor.sv
angle_open.edit      := s/(done_valid && done_vectoring && done_event == 4.(e)),/(1'b1),/
word_open.file       := thp_factor.sv
word_open.edit       := s/(unit_write || low_write || high_write || x_write || y_write)/(1'b1)/
address_open.file    := thp_factor.sv
address_open.edit    := s/(read_en),/(1'b1),/
mask_open.file       := thp_factor.sv
mask_open.edit       := s/(mask_clear || (est_valid && !est_load))/(1'b1)/
division_last.file   := thp_factor.sv
division_last.edit   := s/(state == DIVIDE),/(state == DIVIDE \&\& !(div_phase == DIV_END \&\& coef == 3'd5)),/
rotation_open.file   := thp_factor.sv
rotation_open.edit   := s/(state == ROTATE),/(1'b1),/
feedback_open.file   := thp_factor.sv
feedback_open.edit   := s/(div_write),/(1'b1),/
counter_open.file    := thp_factor.sv
counter_open.edit    := s/(!rst_n || take || state != IDLE)/(1'b1)/

faults:
	$(MAKE) --no-print-directory -j $(THREADS) $(addprefix fault-,$(FAULTS))

# The run goes on past the first error, so that its log shows every check
# that the fault breaks. One of them must be a gate check.
fault-%:
	rm -rf $(FAULT_DIR)/$* && mkdir -p $(FAULT_DIR)/$*
	sed -e "$($*.edit)" $(ROOT)/rtl/$($*.file) > $(FAULT_DIR)/$*/$($*.file)
	@changed=$$(diff $(ROOT)/rtl/$($*.file) $(FAULT_DIR)/$*/$($*.file) | grep -c '^>'); \
	  if [ $$changed -eq 0 ]; then echo "fault $*: the edit changed nothing"; exit 1; fi; \
	  if [ $$changed -ne 1 ]; then echo "fault $*: the edit changed $$changed lines"; exit 1; fi
	sed 's|^rtl/$($*.file)$$|$(FAULT_DIR)/$*/$($*.file)|' $(FILES) > $(FAULT_DIR)/$*/files.f
	cd $(ROOT) && verilator --binary --timing -j 1 -CFLAGS -O0 -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL \
	    --top-module tb_factor $(MODELS) -f $(FAULT_DIR)/$*/files.f --Mdir $(FAULT_DIR)/$*/obj -o tb_factor \
	    > $(FAULT_DIR)/$*/build.log 2>&1 || { tail -20 $(FAULT_DIR)/$*/build.log; exit 1; }
	cd $(ROOT) && $(FAULT_DIR)/$*/obj/tb_factor +verilator+error+limit+1000 > $(FAULT_DIR)/$*/run.log 2>&1 || true
	@if grep -qx "BENCH PASS" $(FAULT_DIR)/$*/run.log; then echo "fault $*: the bench passed"; exit 1; fi
	@grep -m 1 -E '^cycle [0-9]+: .* gate ' $(FAULT_DIR)/$*/run.log | sed 's/^/fault $*: bench fails, /' \
	  || { echo "fault $*: the bench fails, but no gate check"; exit 1; }
