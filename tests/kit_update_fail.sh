#!/usr/bin/env bash
# Kit update failure cases

set -o pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/kit_update
work=${WORK:-build/checks/kit_update_fail}
failed=0

say() { echo "kit_update_fail: $*"; }

case $work in
    build/*) ;;
    *) say "FAIL work folder $work is outside build"; exit 1 ;;
esac
rm -rf "$work"
mkdir -p "$work" || { say "FAIL cannot create $work"; exit 1; }

# Run the script on one bad input and expect a non-zero exit, the message, and no output folder.
expect_failure() {
    local name=$1 message=$2
    shift 2
    local log=$work/$name.log
    python3 flow/kit_update.py "$work/$name" "$@" > "$log" 2>&1
    local status=$?
    if (( status == 0 )); then
        say "FAIL $name: the script succeeded, see $log"
        failed=$((failed + 1))
    elif ! grep -qF -- "$message" "$log"; then
        say "FAIL $name: exit $status without '$message', see $log"
        failed=$((failed + 1))
    elif [[ -e $work/$name ]]; then
        say "FAIL $name: exit $status, but views were written to $work/$name"
        failed=$((failed + 1))
    else
        say "PASS $name: exit $status, '$message'"
    fi
}

# check that the installed kit passes, so that each failure below comes from its input
if python3 flow/kit_update.py "$work/kit" > "$work/kit.log" 2>&1; then
    say "PASS kit: the installed kit gives $(grep -c . "$work/kit/banned_cells.txt") lines of banned_cells.txt"
else
    say "FAIL kit: the script fails on the installed kit, see $work/kit.log"
    failed=$((failed + 1))
fi

# Liberty
expect_failure liberty_no_mux4 "pattern sky130_fd_sc_hd__mux4_* matches no cell" \
    --liberty-dir $cases/liberty_no_mux4
expect_failure liberty_unclosed_cell "cell sky130_fd_sc_hd__o2bb2ai_2 has no closing brace" \
    --liberty-dir $cases/liberty_unclosed_cell
expect_failure liberty_missing "no Liberty file $cases/sky130_fd_sc_hd__ss_100C_1v60.lib" \
    --liberty-dir $cases

# layer RC for the flow
expect_failure setrc_no_met3 "no -capacitance for layer met3" \
    --set-rc $cases/setRC_no_met3.tcl

# technology LEF
expect_failure tlef_no_met4 "no layer met4" \
    --tech-lef $cases/tlef_no_met4.tlef
expect_failure tlef_no_edge_capacitance "layer met2 has no EDGECAPACITANCE" \
    --tech-lef $cases/tlef_no_edge_capacitance.tlef

# extraction rules, for the flow and for sign-off
expect_failure rules_no_met2 "no capacitance table for met2 (Metal 3)" \
    --rcx-rules $cases/rules_no_met2.rules
expect_failure rules_shifted_numbers "Metal 3 has width 0.3, not the 0.14 um of met2" \
    --rcx-rules $cases/rules_shifted_numbers.rules
expect_failure rules_short_row "cannot read the row '0.3 8.6e-05 0.034' of Metal 4 OVER" \
    --rcx-rules $cases/rules_short_row.rules
expect_failure rules_layer_count "LayerCount is not 6" \
    --rcx-rules $cases/rules_layer_count.rules
mkdir -p "$work/signoff_rules"
cp $cases/rules_no_met2.rules "$work/signoff_rules/rules.openrcx.sky130A.max.calibre"
expect_failure signoff_rules_no_met2 "rules.openrcx.sky130A.max.calibre: no capacitance table for met2 (Metal 3)" \
    --signoff-rules-dir "$work/signoff_rules"

if (( failed )); then
    say "FAIL $failed cases"
    exit 1
fi
say "PASS every case"
