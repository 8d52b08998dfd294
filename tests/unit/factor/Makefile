# ---------------------------------------------------------------------------
# Makefile    Factorization engine unit bench
# ---------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/factor
FILES   := $(ROOT)/tests/unit/factor/files.f
THREADS ?= 2

.PHONY: all model vectors verilator sim

all: model verilator sim

model:
	cd $(ROOT) && python3 tests/unit/factor/check_model.py

vectors:
	cd $(ROOT) && python3 tests/unit/factor/gen_vectors.py

verilator:
	mkdir -p $(BUILD)/verilator
	cd $(ROOT) && verilator --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps \
	    --top-module tb_factor -f $(FILES) --Mdir $(BUILD)/verilator -o tb_factor
	cd $(ROOT) && $(BUILD)/verilator/tb_factor | tee $(BUILD)/verilator.log
	grep -qx "BENCH PASS" $(BUILD)/verilator.log

# SIM_RUN comes from the tool include
sim:
	test -n "$(SIM_RUN)"
	mkdir -p $(BUILD)
	cd $(ROOT) && $(SIM_RUN) -top tb_factor -f $(FILES) | tee $(BUILD)/sim.log
	grep -qx "BENCH PASS" $(BUILD)/sim.log
