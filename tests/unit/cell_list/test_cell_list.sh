#!/bin/sh
# -----------------------------------------------------------------------------
# test_cell_list.sh    Approved cell list script on good and bad inputs
# -----------------------------------------------------------------------------

set -u
work=${1:-build/cell_list_test}
script=scripts/cell_list.py
cases=tests/cases/cell_list
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
failures=0

# expect STATUS PATTERN COMMAND...
expect() {
    status=$1
    pattern=$2
    shift 2
    "$@" >"$work/last.log" 2>&1
    got=$?
    if [ "$status" = pass ] && [ $got -eq 0 ]; then
        echo "ok    $*"
    elif [ "$status" = fail ] && [ $got -ne 0 ] && grep -q "$pattern" "$work/last.log"; then
        echo "ok    $* (failed as expected)"
    else
        echo "FAIL  $* (exit $got)"
        cat "$work/last.log"
        failures=$((failures + 1))
    fi
}

rm -rf "$work"
mkdir -p "$work/kit_short" "$work/out"

# Kit as installed
expect pass "" python3 $script write "$work/out"
expect pass "" python3 $script verify "$work/out"

# Kit copy missing one listed cell
for file in "$kit"/sg13g2_stdcell_*.lib; do
    cp "$file" "$work/kit_short/"
done
awk '/^  cell \(sg13g2_nor4_2\)/ { skip = 1; next } /^  cell \(/ { skip = 0 } !skip' \
    "$kit/sg13g2_stdcell_typ_1p20V_25C.lib" >"$work/kit_short/sg13g2_stdcell_typ_1p20V_25C.lib"
expect fail "listed cells not found: sg13g2_nor4_2" python3 $script --kit "$work/kit_short" write "$work/out_short"
if ls "$work/out_short"/* >/dev/null 2>&1; then
    echo "FAIL  a failed write left files in $work/out_short"
    failures=$((failures + 1))
fi

# Output that no longer equals the list
cp "$kit/sg13g2_stdcell_fast_1p32V_m40C.lib" "$work/out/"
expect fail "holds cells that the list removes" python3 $script verify "$work/out"
python3 $script write "$work/out" >/dev/null
sed -i '/sg13g2_inv_1/d' "$work/out/dont_use.txt"
expect fail "does not equal the removal list" python3 $script verify "$work/out"

# Netlists
expect pass "" python3 $script netlist $cases/approved.v
expect fail "sg13g2_buf_1 x1 (removed" python3 $script netlist $cases/removed.v

if [ $failures -ne 0 ]; then
    echo "test_cell_list: $failures FAILED"
    exit 1
fi
echo "test_cell_list: PASS"
