#!/usr/bin/env bash
# ==========================================================================
# run_fourstate.sh : Icarus four-state run of the RTL
# ==========================================================================
# Usage: run_fourstate.sh RTL_DIR BUILD_DIR
# The files of design.json are taken from RTL_DIR by name.

set -uo pipefail

rtl_dir=${1:?RTL directory}
build=${2:?build directory}
log=$build/fourstate.log

fail() {
    echo "four-state-sim: FAIL, $*"
    exit 1
}

for tool in python3 iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool not found"
done

rm -rf "$build"
mkdir -p "$build"

# design files from RTL_DIR, and every model but the clock gate
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
    || fail "design.json unreadable"
sources=()
for file in $files; do
    [[ -f $rtl_dir/$(basename $file) ]] || fail "$rtl_dir/$(basename $file) missing"
    sources+=("$rtl_dir/$(basename $file)")
done
models=()
for model in tb/models/*.sv; do
    [[ $(basename $model) == ICGx1_ASAP7_75t_L.sv ]] || models+=("$model")
done
[[ ${#models[@]} -gt 0 ]] || fail "no SRAM models in tb/models"

# Icarus 13 rejects array parameters and whole-array copies, so a copy of
# the RTL with those lines rewritten is compiled.
python3 tests/fourstate/icarus_rtl.py --out "$build/rtl" "${sources[@]}" \
    || fail "RTL rewrite for Icarus failed"
compiled=()
for source in "${sources[@]}"; do
    compiled+=("$build/rtl/$(basename $source)")
done

# Icarus 13 takes a genvar of "for (genvar i ...)" in a port connection
# for an implicit net, so the port sees z or x without a message. With no
# implicit nets the genvar is found.
echo '`default_nettype none' > "$build/nettype.sv"

iverilog -g2012 -o "$build/fourstate.vvp" -s lajes_pmi_fourstate_tb \
    "$build/nettype.sv" "${compiled[@]}" "${models[@]}" tests/fourstate/ICGx1_ASAP7_75t_L.sv \
    tests/fourstate/lajes_pmi_fourstate_tb.sv > "$build/compile.log" 2>&1 \
    || { grep -v "sorry: constant selects" "$build/compile.log" | tail -20; fail "iverilog could not compile the RTL"; }

vvp -n "$build/fourstate.vvp" > "$log" 2>&1
status=$?
grep -v '\$finish called' "$log"
[[ $status -eq 0 ]] || fail "vvp exited with $status"
grep -qx "FOUR-STATE PASS" "$log" || fail "see $log"

# an assertion of the RTL that fires is a failure too
assertions=$(grep -c '^ERROR:' "$log")
[[ $assertions -eq 0 ]] && echo "four-state: no assertion of the RTL fired" \
    || fail "$assertions assertion messages of the RTL, see $log"
echo "four-state-sim: PASS"
