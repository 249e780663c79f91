#!/usr/bin/env bash
# Bench with synchronizer jitter

set -o pipefail
cd "$(dirname "$0")/.."

# the design whose RTL files are simulated: the frozen level's, or a patched copy
design=${DESIGN_JSON:-design.json}
work=${WORK:-build/checks/bench_jitter}
jobs=${JOBS:-4}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
started=$SECONDS

say() { echo "bench_jitter: $*"; }
fail() { say "FAIL $*"; exit 1; }

case $work in
    build/checks/*) ;;
    *) fail "work folder $work is outside build/checks" ;;
esac
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

# Check the tools and inputs
for tool in verilator make python3 timeout xargs; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[[ -f $design ]] || fail "no design file $design"
python3 - "$design" "$work" <<'PY' || fail "cannot read the files, runs and clock of $design"
import json, sys
design = json.load(open(sys.argv[1]))
work = sys.argv[2]
open(f"{work}/rtl_files", "w").write("\n".join(design["files"]) + "\n")
open(f"{work}/bench_files", "w").write("\n".join(design["bench"]["files"]) + "\n")
open(f"{work}/runs", "w").write("\n".join(design["bench"]["plusargs"]) + "\n")
open(f"{work}/period", "w").write(f"{design['clocks'][0]['period_ns']}\n")
open(f"{work}/top", "w").write(design["bench"]["top"] + "\n")
PY
mapfile -t rtl_files < "$work/rtl_files"
mapfile -t bench_files < "$work/bench_files"
mapfile -t runs < "$work/runs"
period=$(< "$work/period")
top=$(< "$work/top")
for file in "${rtl_files[@]}" "${bench_files[@]}" tb/nvt_sync_model.sv tb/clock_gate_model.sv; do
    [[ -f $file ]] || fail "no file $file"
done
(( ${#runs[@]} > 0 )) || fail "$design lists no bench run"
say "${#rtl_files[@]} RTL files from $design, ${#runs[@]} runs, clk period $period ns"

# Copy the SRAM models
# The kit models print every access, so they are copied with VERBOSE at 0.
models=()
for master in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
    source_model=$kit/sky130_sram_macros/verilog/$master.v
    [[ -f $source_model ]] || fail "no SRAM model $source_model"
    sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$source_model" > "$work/$master.v"
    grep -q 'VERBOSE = 0' "$work/$master.v" || fail "$source_model does not have the expected layout"
    models+=("$work/$master.v")
done

# Build the bench with the jitter model ahead of the RTL
# Verilator keeps the first of two modules of one name, so tb/nvt_sync_model.sv replaces the
# synchronizer of rtl/nvt_sync.sv.
say "building"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module "$top" --Mdir "$work/obj" -o bench -j "$jobs" \
    tb/nvt_sync_model.sv tb/clock_gate_model.sv "${models[@]}" "${rtl_files[@]}" "${bench_files[@]}" \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "verilator failed, see $work/build.log"; }
[[ -x $work/obj/bench ]] || fail "no bench binary in $work/obj"

# Run every bench run
say "running"
printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I{} bash -c '
    args="$1"; work="$2"; period="$3"
    name=$(sed "s/+//g; s/ /,/g" <<< "$args")
    log="$work/run.$name.log"
    timeout 300 "$work/obj/bench" $args +period_ns=$period > "$log" 2>&1
    status=$?
    last=$(grep -v "^\s*$" "$log" | grep -v "^- " | tail -1)
    if (( status != 0 )); then verdict="FAIL exit $status"
    elif grep -qE "BENCH FAIL|%Error|Assertion failed" "$log"; then verdict="FAIL"
    elif [[ $last != "BENCH PASS" ]]; then verdict="FAIL no BENCH PASS at the end"
    else verdict="PASS"; fi
    echo "bench_jitter: $name $verdict"
' _ {} "$work" "$period" | tee "$work/results.txt"
elapsed=$((SECONDS - started))

# Judge the runs
[[ $(grep -c ' PASS$' "$work/results.txt") == "${#runs[@]}" ]] || {
    grep -v ' PASS$' "$work/results.txt" | sed 's/^bench_jitter: /  /'
    fail "$(grep -vc ' PASS$' "$work/results.txt") of ${#runs[@]} runs failed, $elapsed s"
}
say "PASS ${#runs[@]} runs, $elapsed s"
