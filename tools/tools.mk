# -----------------------------------------------------------------------------
# tools.mk    Commands of the synthesis, layout and equivalence tools
# -----------------------------------------------------------------------------

SYNTH_EXE ?= gatesyn
PNR_EXE   ?= $(shell command -v laypnr)
EQUIV_EXE ?= eqcheck
SIM_EXE   ?= poppy

# Layout sessions take OpenROAD's command line
PNR_RUN    = $(PNR_EXE) -exit

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# $(call synthesize,OUT_DIR,ROT_MACS)
# An SDC line that synthesis cannot run is only a warning there (SDC-002), so
# the log is searched for it afterwards.
define synthesize
	@rm -rf $(1)/stages && mkdir -p $(1)
	DESIGN_NAME=$(DESIGN) SYNTH_OUT=$(1) SYNTH_THREADS=$(THREADS) ROT_MACS=$(2) \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(CELL_LEF) $(SRAM_LEF)" \
	SYNTH_LIBS="$(SLOW_LIB) $(SRAM_SLOW_LIB)" SYNTH_DONT_USE=$(DONT_USE) \
	SYNTH_SOURCES="$(SYNTH_RTL)" SYNTH_SDC=$(LAYOUT_FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH_EXE) $(PROJECT_DIR)/tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -40 $(1)/synth.log; exit 1; }
	@if grep -n 'SDC-002' $(1)/synth.log; then \
	  echo "synthesis could not apply every constraint"; exit 1; fi
	@grep -h 'FLOW-040' $(1)/synth.log
endef

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# $(call equivalence,WORK_DIR,NETLIST,SYNTH_DIR)
# The checker refuses inputs in its working folder and paths through links,
# so the inputs go one folder below a real path. Scan is proved in
# functional mode: scan_en is held low and the scan outputs are taken off
# both sides. Where the reference findings name an x (an unused arm, an
# undriven bit), that x may take any value; else the netlist must agree for
# every value of it, which no netlist does.
define equivalence
	@rm -rf $(1) && mkdir -p $(1)/inputs
	$(SYNTH_EXE) ref --top $(DESIGN) --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) \
	  -G ROT_MACS=$(ROT_MACS) --remove-port scan_out \
	  --findings $(1)/inputs/findings.txt -o $(1)/inputs/reference.v $(SYNTH_RTL) \
	  > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	python3 $(PROJECT_DIR)/tools/drop_port.py scan_out $(2) $(1)/inputs/netlist.v
	cp -r $(3)/stages $(1)/inputs/stages
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/inputs/findings.txt; then \
	  golden_x=dont_care; fi; \
	sed -e 's|@STD_LIB@|$(SLOW_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_SLOW_LIB)|' \
	    -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e 's|@DESIGN@|$(DESIGN)|' -e 's|@THREADS@|$(THREADS)|' \
	    $(PROJECT_DIR)/tools/equiv_job.yaml > $(1)/job.yaml
	cd $(1) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1 \
	  || { tail -30 equiv.log; echo "equivalence check failed"; exit 1; }
	@tail -3 $(1)/equiv.log
endef

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# Unit runners call the simulator as $(SIM_RUN) -top TOP FILES +ARGS
SIM_RUN   ?= $(SIM_EXE) sim
SIM_CELLS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_SRAM   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Functional view of the kit's SRAM model, without its timing shell
SIM_SRAM_FUNCTIONAL = -DFUNCTIONAL

# $(call simulate,LOG,TOP,ARGUMENTS[,THREADS])
# A run passes when it exits 0 and its last bench line is BENCH PASS. Timing
# checks of the SRAM model stay off, because its hold checks fire on every
# zero-delay access and corrupt the data.
define simulate
	@mkdir -p $(dir $(1))
	$(SIM_RUN) -notimingchecks $(SIM_CELLS)/sg13g2_udp.v $(SIM_CELLS)/sg13g2_stdcell.v \
	  $(3) --top $(2) --seed 1 $(if $(4),--threads $(4)) > $(1) 2>&1 || { tail -20 $(1); exit 1; }
	@grep 'BENCH' $(1) | tail -1 | grep -qx 'BENCH PASS' || { tail -20 $(1); exit 1; }
	@echo "$(2): BENCH PASS"
endef

# $(call simulate_fails,LOG,TOP,ARGUMENTS[,THREADS])
# The bench must end in BENCH FAIL and a non-zero exit on a broken input. A
# run that ends without a bench verdict fails too.
define simulate_fails
	@mkdir -p $(dir $(1))
	if $(SIM_RUN) -notimingchecks $(SIM_CELLS)/sg13g2_udp.v $(SIM_CELLS)/sg13g2_stdcell.v \
	  $(3) --top $(2) --seed 1 $(if $(4),--threads $(4)) > $(1) 2>&1; then \
	  tail -20 $(1); echo "$(2): passed a broken input"; exit 1; fi
	@grep 'BENCH' $(1) | tail -1 | grep -q '^BENCH FAIL' || { tail -20 $(1); exit 1; }
	@echo "$(2): BENCH FAIL as expected"
endef

# Command line for scripts that call the simulator themselves; they append
# --top TOP, the sources and plusargs
SIM_COMMAND = $(SIM_RUN) -notimingchecks --seed 1 --threads 1 --build-threads 1
