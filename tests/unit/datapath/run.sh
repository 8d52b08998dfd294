#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh    Datapath unit bench in Verilator and the simulator
# ---------------------------------------------------------------------------
#
# Usage: tests/unit/datapath/run.sh [verilator|simulator|all]
# The simulator runs need SIM_RUN, the simulator's compile-and-run command,
# called as: $SIM_RUN -top TOP -GNAME=VALUE FILES... +PLUSARGS...
# A run passes when its output ends with BENCH PASS. Every fault run must fail.

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
mode=${1:-all}
build=${UNIT_BUILD:-$root/build/datapath/unit}
bench=$root/tests/unit/datapath
rtl=$root/rtl

mkdir -p "$build"
cd "$root"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"
sources="$rtl/thp_clock_gate.sv $rtl/thp_seq.sv $rtl/thp_mapper.sv $rtl/thp_cancel.sv $rtl/thp_cmac.sv"
sources="$sources $rtl/thp_rotate.sv $rtl/thp_out.sv"
benches="$bench/datapath_tb_ram.sv $bench/datapath_tb.sv"

failed=0

# ---------------------------------------------------------------------------
# Vectors
# ---------------------------------------------------------------------------

# The committed cases must be what the model gives now
cases=$root/tests/cases/datapath
python3 "$bench/gen_vectors.py" "$build/vectors" || exit 1
for file in sets.hex symbols.hex expected.hex; do
    if ! cmp -s "$cases/$file" "$build/vectors/$file"; then
        echo "FAIL  tests/cases/datapath/$file differs from the model's vectors"
        failed=1
    fi
done

# A bad vector set for the fault run: one beat of symbol 0 changed
mkdir -p "$build/bad"
cp "$cases/sets.hex" "$cases/symbols.hex" "$build/bad/"
awk 'NR == 78 { $0 = substr($0, 1, 32) (substr($0, 33, 1) == "0" ? "1" : "0") } { print }' \
    "$cases/expected.hex" > "$build/bad/expected.hex"

# An RTL fault: the rounding half of the cancellation dropped
mkdir -p "$build/fault"
sed 's/WIDTH.(1) << 11/WIDTH'"'"'(0)/' "$rtl/thp_cancel.sv" > "$build/fault/thp_cancel.sv"
if cmp -s "$rtl/thp_cancel.sv" "$build/fault/thp_cancel.sv"; then
    echo "FAIL  the planted fault did not change thp_cancel.sv"
    exit 1
fi
fault_sources=${sources/$rtl\/thp_cancel.sv/$build\/fault\/thp_cancel.sv}

# ---------------------------------------------------------------------------
# One run: tool, name, expected result, ROT_MACS, vector folder, sources
# ---------------------------------------------------------------------------

judge() {
    local name=$1 want=$2 log=$3
    local got=fail
    if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ] \
            && ! grep -q -i -E 'error|assert' "$log"; then
        got=pass
    fi
    if [ "$got" = "$want" ]; then
        echo "ok    $name ($want)"
    else
        echo "FAIL  $name: wanted $want, got $got (log $log)"
        failed=1
    fi
}

# A build is reused by every run of the same RTL and setting
declare -A built

run_verilator() {
    local name=$1 want=$2 macs=$3 vectors=$4 files=$5 plusargs=${6:-}
    local key="$macs $files"
    local dir=${built[$key]:-}
    if [ -z "$dir" ]; then
        dir=$build/verilator_$name
        rm -rf "$dir"
        mkdir -p "$dir"
        if ! timeout 300 verilator --binary --timing -j 2 -Wno-fatal --assert -DFUNCTIONAL -GROT_MACS="$macs" \
                --top-module datapath_tb --Mdir "$dir" -o datapath_tb $files $models $benches \
                > "$dir/build.log" 2>&1; then
            echo "FAIL  verilator $name: build failed (log $dir/build.log)"
            failed=1
            return
        fi
        built[$key]=$dir
    fi
    timeout 120 "$dir/datapath_tb" +vectors="$vectors" $plusargs > "$build/verilator_$name.log" 2>&1
    judge "verilator $name" "$want" "$build/verilator_$name.log"
}

run_simulator() {
    local name=$1 want=$2 macs=$3 vectors=$4 files=$5
    local dir=$build/simulator_$name
    mkdir -p "$dir"
    if [ -z "${SIM_RUN:-}" ]; then
        echo "FAIL  simulator $name: SIM_RUN is not set"
        failed=1
        return
    fi
    timeout 300 $SIM_RUN -DFUNCTIONAL -top datapath_tb -GROT_MACS="$macs" $files $models $benches \
        +vectors="$vectors" > "$dir/run.log" 2>&1
    judge "simulator $name" "$want" "$dir/run.log"
}

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

for tool in verilator simulator; do
    if [ "$mode" != all ] && [ "$mode" != "$tool" ]; then
        continue
    fi
    run_$tool macs2       pass 2 "$cases"     "$sources"
    run_$tool macs1       pass 1 "$cases"     "$sources"
    run_$tool bad_vectors fail 2 "$build/bad" "$sources"
    run_$tool rtl_fault   fail 2 "$cases"     "$fault_sources"
done

# Random start states before reset, in Verilator only
if [ "$mode" = all ] || [ "$mode" = verilator ]; then
    run_verilator random2 pass 2 "$cases" "$sources" "+verilator+rand+reset+2 +verilator+seed+3"
    run_verilator ones1   pass 1 "$cases" "$sources" "+verilator+rand+reset+1"
fi

if [ "$failed" -ne 0 ]; then
    echo "datapath unit bench: FAIL"
    exit 1
fi
echo "datapath unit bench: PASS"
