#!/usr/bin/env bash
# Reset four-state simulation

set -o pipefail
cd "$(dirname "$0")/.."

testbench=${TESTBENCH:-tests/cases/reset_xcheck_tb.sv}
# the design whose RTL files are checked: the frozen level's, or the ECO level's patched copy
design=${DESIGN_JSON:-design.json}
work=${WORK:-build/checks/reset_xcheck}
taps=${TAPS:-1}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
started=$SECONDS

say() { echo "reset_xcheck: $*"; }
fail() { say "FAIL $*"; exit 1; }

case $work in
    build/checks/*) ;;
    *) fail "work folder $work is outside build/checks" ;;
esac
mkdir -p "$work" || fail "cannot create $work"

# Check the tools and inputs
for tool in iverilog vvp python3 timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[[ -f $testbench ]] || fail "no testbench $testbench"
[[ -f $design ]] || fail "no design file $design"
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") ||
    fail "cannot read the file list of $design"
for file in $rtl_files "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"; do
    [[ -f $file ]] || fail "no file $file"
done
say "$(wc -w <<< "$rtl_files") RTL files from $design, TAPS $taps, testbench $testbench"

# Copy the SRAM models
# Icarus refuses the kit models because they use the memory array before declaring it, and they
# print every access. Copy them with the declaration moved up and VERBOSE at 0.
models=()
for master in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
    source_model=$kit/sky130_sram_macros/verilog/$master.v
    [[ -f $source_model ]] || fail "no SRAM model $source_model"
    sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
        -e 's/^\( *parameter T_HOLD = .*\)$/\1\n  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];/' \
        -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
        "$source_model" > "$work/$master.v"
    [[ $(grep -c 'mem \[0:RAM_DEPTH-1\]' "$work/$master.v") == 1 ]] && grep -q 'VERBOSE = 0' "$work/$master.v" ||
        fail "$source_model does not have the expected layout"
    models+=("$work/$master.v")
done

# Compile the RTL with the clock gate cell
say "compiling"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s reset_xcheck_tb -P reset_xcheck_tb.TAPS=$taps \
    -o "$work/reset_xcheck.vvp" "$testbench" $rtl_files "${models[@]}" \
    "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "iverilog failed, see $work/compile.log"; }

# Run the simulation
say "simulating"
timeout 600 vvp -n "$work/reset_xcheck.vvp" 2>&1 | tee "$work/simulate.log" | grep --line-buffered '^reset_xcheck_tb: '
vvp_status=${PIPESTATUS[0]}
elapsed=$((SECONDS - started))

# Judge the run
(( vvp_status == 0 )) || fail "vvp exited with $vvp_status after $elapsed s, see $work/simulate.log"
grep -q '^reset_xcheck_tb: FAIL' "$work/simulate.log" && fail "the testbench reported a failure, $elapsed s"
grep -q '^reset_xcheck_tb: PASS' "$work/simulate.log" || fail "the testbench gave no result, $elapsed s, see $work/simulate.log"
say "PASS $elapsed s"
