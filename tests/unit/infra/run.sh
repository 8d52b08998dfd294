#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh    Unit testbenches of the infrastructure units
# ---------------------------------------------------------------------------

# The simulator is called as $SIM_RUN -DFUNCTIONAL -top TOP FILES... +ARGS...,
# with SIM_RUN taken from the environment.

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
mode=${1:-all}
build=${UNIT_BUILD:-$root/build/unit_infra}
jobs=${UNIT_JOBS:-2}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
bench=$root/tests/unit/infra
rtl=$root/rtl

mkdir -p "$build"

# ---------------------------------------------------------------------------
# Benches: name, RTL files, kit models. A name ending in _late runs the same
# bench with synchronizers whose first stage may resolve one edge late.
# ---------------------------------------------------------------------------

sram_models="$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
cell_models="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"

declare -A files
files[thp_sync]="$rtl/thp_sync.sv"
files[thp_reset_sync]="$rtl/thp_reset_sync.sv"
files[thp_clock_gate]="$rtl/thp_clock_gate.sv $cell_models"
files[thp_sram]="$rtl/thp_sram.sv $rtl/thp_clock_gate.sv $sram_models $cell_models"
files[thp_sym_in]="$rtl/thp_sym_in.sv $rtl/thp_sram.sv $rtl/thp_clock_gate.sv $sram_models $cell_models"
files[thp_rpt_fifo]="$rtl/thp_rpt_fifo.sv $rtl/thp_sync.sv $rtl/thp_reset_sync.sv"
files[thp_rpt_fifo_late]="$rtl/thp_rpt_fifo.sv $bench/thp_sync_late.sv $rtl/thp_reset_sync.sv"
files[thp_est_wr]="$rtl/thp_est_wr.sv $rtl/thp_clock_gate.sv $rtl/thp_sram.sv $sram_models $cell_models"

# Runs: bench, expected result, plusargs
runs=(
  "thp_sync            pass"
  "thp_reset_sync      pass"
  "thp_clock_gate      pass"
  "thp_sram            pass"
  "thp_sram            fail +test=collide"
  "thp_sym_in          pass"
  "thp_sym_in          fail +test=norelease"
  "thp_rpt_fifo        pass +seed=1 +verilator+rand+reset+2 +verilator+seed+1"
  "thp_rpt_fifo        pass +seed=2 +verilator+rand+reset+2 +verilator+seed+2"
  "thp_rpt_fifo        pass +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
  "thp_rpt_fifo        fail +test=noquiesce"
  "thp_rpt_fifo_late   pass +min_rate=800 +seed=4 +verilator+seed+4"
  "thp_rpt_fifo_late   pass +min_rate=800 +seed=5 +verilator+seed+5"
  "thp_est_wr          pass"
  "thp_est_wr          fail +test=nodone"
)

# Faults planted in a copy of one RTL file: bench, file, plusargs (comma
# separated, - for none), sed expression. The fourth removes both guards
# against a write pointer that reaches the core before wr_clear. The next
# three hold the writer's control gate open or drop one of its terms. The
# last four break the memory test paths: the checkerboard on the even bits, a
# read word leaving an unselected wrapper, a symbol word written during the
# test, and a beat taken during the test.
faults=(
  "thp_sync           thp_sync.sv        -  s/assign q = stage2_q/assign q = stage1_q/"
  "thp_reset_sync     thp_reset_sync.sv  -  s/stage2_q <= stage1_q/stage2_q <= async_rst_n/"
  "thp_clock_gate     thp_clock_gate.sv  -  s/.GATE (enable)/.GATE (1'b1)/"
  "thp_rpt_fifo_late  thp_rpt_fifo.sv    +min_rate=800,+seed=1  s/(wr_gray_seen_q != rd_gray_q)/(wr_gray_sync != rd_gray_q)/;s/ \& ~wr_clear_sync \& ~rd_ack_q;/ \& ~rd_ack_q;/"
  "thp_est_wr         thp_est_wr.sv      -  s/(control_load),/(1'b1),/"
  "thp_est_wr         thp_est_wr.sv      -  s/ | (|wr_en_q)//"
  "thp_est_wr         thp_est_wr.sv      -  s/ | dropped_q//"
  "thp_sram           thp_sram.sv        -  s/(test_checker \& bit_index\[0\])/(test_checker \& ~bit_index[0])/"
  "thp_sram           thp_sram.sv        -  s/.B (read_select_q)/.B (1'b1)/"
  "thp_sym_in         thp_sym_in.sv      -  s/word_valid_q \& ~test_hold \& ~hunting_q/word_valid_q \& ~hunting_q/"
  "thp_est_wr         thp_est_wr.sv      -  s/~fifo_reset \& ~test_hold \&/~fifo_reset \&/"
)

# ---------------------------------------------------------------------------
# Common functions
# ---------------------------------------------------------------------------

failures=0

judge() {
  local label=$1 expect=$2 log=$3 status=$4
  local verdict=fail
  if [ "$status" -eq 0 ] && [ "$(tail -n 20 "$log" | grep -c '^BENCH PASS')" -eq 1 ] \
     && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=pass
  fi
  if [ "$verdict" = "$expect" ]; then
    printf 'ok    %-44s %s as expected\n' "$label" "$verdict"
  else
    printf 'FAIL  %-44s %s, expected %s (%s)\n' "$label" "$verdict" "$expect" "$log"
    failures=$((failures + 1))
  fi
}

verilate() {
  local name=$1 dir=$2
  shift 2
  rm -f "$dir/sim"
  verilator --binary --timing -j 1 -CFLAGS -O0 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
    -Wno-TIMESCALEMOD --x-initial unique --x-assign 0 \
    --top-module "${name%_late}_tb" -Mdir "$dir" -o sim "$bench/${name%_late}_tb.sv" "$@" \
    > "$dir.build.log" 2>&1
}
export -f verilate
export bench

# ---------------------------------------------------------------------------
# Verilator
# ---------------------------------------------------------------------------

if [ "$mode" = verilator ] || [ "$mode" = all ]; then
  # Faulty copies are built beside the clean benches
  for index in "${!faults[@]}"; do
    read -r name file args expression <<< "${faults[$index]}"
    copy=$build/fault_${index}_$name
    mkdir -p "$copy"
    sed "$expression" "$rtl/$file" > "$copy/$file"
  done

  {
    for name in "${!files[@]}"; do
      echo "$name $build/vl_$name ${files[$name]}"
    done
    for index in "${!faults[@]}"; do
      read -r name file args expression <<< "${faults[$index]}"
      copy=$build/fault_${index}_$name
      list=${files[$name]/$rtl\/$file/$copy\/$file}
      echo "$name $copy/obj $list"
    done
  } | xargs -P "$jobs" -L 1 bash -c 'verilate "$@"' verilate

  for entry in "${runs[@]}"; do
    read -r name expect plusargs <<< "$entry"
    log=$build/vl_${name}${plusargs// /}.log
    if [ -x "$build/vl_$name/sim" ]; then
      timeout 60 "$build/vl_$name/sim" $plusargs > "$log" 2>&1
      status=$?
    else
      echo "build failed, see $build/vl_$name.build.log" > "$log"
      status=1
    fi
    judge "verilator $name $plusargs" "$expect" "$log" "$status"
  done

  for index in "${!faults[@]}"; do
    read -r name file args expression <<< "${faults[$index]}"
    copy=$build/fault_${index}_$name
    plusargs=""
    [ "$args" != - ] && plusargs=${args//,/ }
    if cmp -s "$rtl/$file" "$copy/$file"; then
      echo "FAIL  fault $index $name: the expression changed nothing"
      failures=$((failures + 1))
      continue
    fi
    log=$copy/run.log
    if [ ! -x "$copy/obj/sim" ]; then
      echo "FAIL  fault $index $name: the faulty copy did not build, see $copy/obj.build.log"
      failures=$((failures + 1))
      continue
    fi
    timeout 60 "$copy/obj/sim" $plusargs > "$log" 2>&1
    status=$?
    judge "verilator $name with fault $index in $file" fail "$log" "$status"
  done
fi

# ---------------------------------------------------------------------------
# Simulator
# ---------------------------------------------------------------------------

if [ "$mode" = simulator ] || [ "$mode" = all ]; then
  if [ -z "${SIM_RUN:-}" ]; then
    echo "FAIL  simulator runs: SIM_RUN is not set"
    failures=$((failures + 1))
  else
    for entry in "${runs[@]}"; do
      read -r name expect plusargs <<< "$entry"
      plusargs=$(echo "$plusargs" | tr ' ' '\n' | grep -v '^+verilator' | tr '\n' ' ' | sed 's/ *$//')
      log=$build/sim_${name}${plusargs// /}.log
      timeout 120 $SIM_RUN -DFUNCTIONAL -top "${name%_late}_tb" "$bench/${name%_late}_tb.sv" ${files[$name]} \
        $plusargs > "$log" 2>&1
      judge "simulator $name $plusargs" "$expect" "$log" $?
    done
  fi
fi

echo "$failures unexpected results"
[ "$failures" -eq 0 ]
