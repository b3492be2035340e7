#!/usr/bin/env bash
# ----------------------------------------------------------------------
# signoff.sh    sign-off runs and own target checks
# ----------------------------------------------------------------------

# scripts/signoff.sh bank|top   runs one level's part and writes its summary
# scripts/signoff.sh verdict    reads both summaries, exits 0 only if all pass
#
# A part ends with status 0 once its summary is written, so that make goes
# on to the other level; the verdict decides.
set -uo pipefail
cd "$(dirname "$0")/.."

part=${1:-}
threads=${THREADS:-8}
out=build/checks
mkdir -p "$out"

# Each check's last line is its verdict.
check() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -v '^\s*$' "$out/$name.log" | tail -n 1)
    local result=pass
    if [[ $status -ne 0 ]]; then
        result=FAIL
        verdict="exit $status, $verdict"
    fi
    printf '%-6s %-22s %5d s  %s\n' "$result" "$name" $((SECONDS - start)) "$verdict" | tee -a "$summary"
}

# Only SIGNOFF PASS signs a level off; OPEN is a miss.
signoff_run() {
    local level=$1
    local start=$SECONDS
    signoff run "signoff/$level.toml" -j "$threads" --record > "$out/signoff_$level.log" 2>&1
    local verdict
    verdict=$(grep '^SIGNOFF ' "$out/signoff_$level.log" | tail -n 1)
    local result=FAIL
    [[ $verdict == "SIGNOFF PASS"* ]] && result=pass
    printf '%-6s %-22s %5d s  %s\n' "$result" "signoff_$level" $((SECONDS - start)) "${verdict:-no verdict}" | tee -a "$summary"
}

case $part in

# ----------------------------------------------------------------------
# Bank
# ----------------------------------------------------------------------

bank)
    summary=$out/summary_bank.txt
    : > "$summary"
    signoff_run mcs_bank
    check scan_shift_bank python3 scripts/scan_shift.py bank --netlist build/mcs_bank/6_final.v \
        --out build/mcs_bank/scan_shift
    check reset_x_bank    python3 scripts/reset_x.py bank --netlist build/mcs_bank/6_final.v \
        --out build/mcs_bank/reset_x
    check layout_bank env CHECK_LEVEL=bank CHECK_DB=build/mcs_bank/6_final.odb \
        openroad -no_splash -threads "$threads" -exit scripts/check_layout.tcl
    check peak_power_bank env PEAK_LEVEL=bank openroad -no_splash -threads "$threads" -exit scripts/peak_power.tcl
    check peak_ir_bank    env PEAK_LEVEL=bank openroad -no_splash -threads "$threads" -exit scripts/peak_ir.tcl
    ;;

# ----------------------------------------------------------------------
# Top, with flat timing through both levels
# ----------------------------------------------------------------------

# The top's levels check reads the bank's sign-off run, so the bank's part
# runs first.
top)
    summary=$out/summary_top.txt
    : > "$summary"
    signoff_run mcs_top
    check scan_shift_top python3 scripts/scan_shift.py top --netlist build/mcs_top/6_final.v \
        --bank-netlist build/mcs_bank/6_final.v --out build/mcs_top/scan_shift
    check reset_x_top    python3 scripts/reset_x.py top --netlist build/mcs_top/6_final.v \
        --bank-netlist build/mcs_bank/6_final.v --out build/mcs_top/reset_x

    for mode in func shift; do
        for corner in ss ff; do
            check "flat_${mode}_$corner" env FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=build/flat_timing \
                sta -no_splash -threads "$threads" -exit scripts/flat_timing.tcl
        done
    done

    check layout_top env CHECK_LEVEL=top CHECK_DB=build/mcs_top/6_final.odb \
        openroad -no_splash -threads "$threads" -exit scripts/check_layout.tcl
    check bump_map   env BUMP_ACTION=check BUMP_DB=build/mcs_top/6_final.odb \
        openroad -no_splash -python -exit scripts/bump_map.py
    check peak_power_top env PEAK_LEVEL=top openroad -no_splash -threads "$threads" -exit scripts/peak_power.tcl
    check peak_ir_top    env PEAK_LEVEL=top openroad -no_splash -threads "$threads" -exit scripts/peak_ir.tcl
    ;;

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

# A part that did not run or did not finish leaves its summary missing or
# short, which counts as a miss.
verdict)
    summary=$out/summary.txt
    : > "$summary"
    missed=()
    declare -A expected=([bank]=6 [top]=11)
    for level in bank top; do
        part_summary=$out/summary_$level.txt
        if [[ ! -f $part_summary ]]; then
            missed+=("$level part: no summary")
            continue
        fi
        cat "$part_summary" >> "$summary"
        lines=$(grep -c . "$part_summary")
        if [[ $lines -ne ${expected[$level]} ]]; then
            missed+=("$level part: $lines of ${expected[$level]} results")
        fi
        while read -r result name _; do
            [[ $result == pass ]] || missed+=("$name")
        done < "$part_summary"
    done
    total=$(grep -c . "$summary")
    if [[ ${#missed[@]} -eq 0 ]]; then
        echo "signoff: SIGNED OFF, both levels SIGNOFF PASS and all $total results pass" | tee -a "$summary"
        exit 0
    fi
    list=$(printf '%s, ' "${missed[@]}")
    echo "signoff: NOT SIGNED OFF, ${#missed[@]} missed: ${list%, }" | tee -a "$summary"
    exit 1
    ;;

*)
    echo "usage: scripts/signoff.sh bank|top|verdict" >&2
    exit 2
    ;;
esac
exit 0
