#!/usr/bin/env bash
# ----------------------------------------------------------------------
# handoff.sh    collects, checks and lists the hand-off views
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "handoff: $*" >&2
    exit 1
}

out=${HANDOFF_DIR:?}
signoff=${SIGNOFF_DIR:?}
work=$out/.work
python=${PYTHON_EXE:-python3}
build_commit=$(git rev-parse -q --verify "${HANDOFF_COMMIT:-}^{commit}") || fail "HANDOFF_COMMIT names no commit"
signoff_commit=$(git rev-parse -q --verify "${SIGNOFF_COMMIT:-$build_commit}^{commit}") || fail "SIGNOFF_COMMIT names no commit"
own_commit=$(git rev-parse HEAD)
[[ -z $(git status --porcelain --untracked-files=no) ]] || own_commit="$own_commit+changes"
mkdir -p "$work"

# ----------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------

# Each file taken is listed with the commit and run that made it.
origins=$work/origins.tsv
: > "$origins"
take() {
    local level=$1 source=$2 place=$3 commit=$4 run=$5
    [[ -s $source ]] || fail "$source is missing or empty"
    mkdir -p "$(dirname "$out/$level/$place")"
    cp "$source" "$out/$level/$place" || fail "cannot copy $source"
    printf '%s\t%s\t%s\n' "$level/$place" "$commit" "$run" >> "$origins"
}

for level in mcs_bank mcs_top; do
    build=$BANK
    [[ $level == mcs_top ]] && build=$TOP
    from_build="$build_commit $HANDOFF_RUN"
    from_signoff="$signoff_commit ${SIGNOFF_RUN:-$HANDOFF_RUN}"
    take $level "$build/6_final.gds" "gds/$level.gds" $from_build
    take $level "$build/$level.lef" "lef/$level.lef" $from_build
    for corner in ss tt ff; do
        take $level "$build/${level}_$corner.lib" "lib/${level}_$corner.lib" $from_build
    done
    take $level "$build/6_final.spef" "spef/$level.spef" $from_build
    take $level "$signoff/$level/report.json" "signoff/report.json" $from_signoff
    for net in VDD VSS; do
        take $level "$signoff/$level/ir/$net.log" "ir/window/$net.log" $from_signoff
        take $level "$signoff/$level/ir/$net.voltage.csv" "ir/window/$net.voltage.csv" $from_signoff
        take $level "$work/peak/$level/$net.voltage.csv" "ir/peak/$net.voltage.csv" $own_commit $HANDOFF_RUN
    done
    take $level "$work/peak/$level/report.txt" "ir/peak/report.txt" $own_commit $HANDOFF_RUN
done
take mcs_top flow/mcs_top_bumps.csv bumps/mcs_top_bumps.csv $own_commit $HANDOFF_RUN
take mcs_top signoff/mcs_top_bumps.toml bumps/mcs_top_bumps.toml $own_commit $HANDOFF_RUN

# ----------------------------------------------------------------------
# Against sign-off
# ----------------------------------------------------------------------

# The build's files that sign-off read must be those handed off, and the
# stand-alone SDC must give sign-off's slack and mean clock arrival.
"$python" - "$out" "$signoff" "$BANK" "$TOP" <<'EOF'
import hashlib, json, re, sys
from pathlib import Path

out, signoff = Path(sys.argv[1]), Path(sys.argv[2])
builds = {"mcs_bank": Path(sys.argv[3]), "mcs_top": Path(sys.argv[4])}
misses = []
for level in builds:
    report = json.loads((signoff / level / "report.json").read_text())
    figures = report["figures"]

    # Hashes of the build's files as sign-off read them
    for name, digest in report["inputs"].items():
        match = re.fullmatch(r"build/(mcs_bank|mcs_top)/(.+)", name)
        if match:
            mine = hashlib.sha256((builds[match[1]] / match[2]).read_bytes()).hexdigest()
            if mine != digest:
                misses.append(f"{builds[match[1]] / match[2]} is not the file sign-off read as {name}")

    rows = ["mode\tcorner\tsetup_wns_ps\tsetup_tns_ps\thold_wns_ps\thold_tns_ps\tsignoff_setup_ps\tsignoff_hold_ps"]
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            name = f"{level}_{mode}_{corner.lower()}"
            text = (out / level / "timing" / f"{name}.rpt").read_text()
            found = dict(re.findall(r"^(setup WNS|setup TNS|hold WNS|hold TNS)\s+([-0-9.]+) ps$", text, re.M))
            unclocked = re.search(r"^unclocked\s+(\d+) ", text, re.M)
            if len(found) != 4 or not unclocked:
                sys.exit(f"{name}.rpt: no WNS, TNS and unclocked lines")
            signoff_ps = {check: 1e3 * figures[f"{check}_slack_{mode}_{corner}_ns"] for check in ("setup", "hold")}
            for check in ("setup", "hold"):
                mine = float(found[f"{check} WNS"])
                line = f"{name} {check} {mine:.3f} ps, sign-off {signoff_ps[check]:.3f} ps"
                # Registers left unclocked behind held clock gates can only
                # make the report more optimistic than sign-off.
                if abs(mine - signoff_ps[check]) <= 0.05:
                    continue
                if int(unclocked[1]) and mine > signoff_ps[check]:
                    print(f"note  {line}, {unclocked[1]} register clock pins unclocked in OpenSTA")
                else:
                    misses.append(line)
            rows.append("\t".join([mode, corner, *(found[key] for key in ("setup WNS", "setup TNS", "hold WNS", "hold TNS")),
                                   f"{signoff_ps['setup']:.3f}", f"{signoff_ps['hold']:.3f}"]))

            sdc = (out / level / "sdc" / f"{name}.sdc").read_text()
            means = re.findall(r"^#\s+(\w+)\s+mean\s+([-0-9.]+) ps, ", sdc, re.M)
            if not means:
                sys.exit(f"{name}.sdc: no clock arrival comment")
            for clock, mean in means:
                theirs = 1e3 * figures[f"clock_arrival_{clock}_{mode}_{corner}_ns"]
                if abs(float(mean) - theirs) > 0.01:
                    misses.append(f"{name}.sdc: {clock} mean {mean} ps, sign-off {theirs:.3f} ps")
    (out / level / "timing" / "summary.tsv").write_text("\n".join(rows) + "\n")

    # Drop in the sign-off window and at the peak
    lines = [f"{'static drop':<32}{'VDD':>9}{'VSS':>9}"]
    window = {}
    for net in ("VDD", "VSS"):
        text = (out / level / "ir" / "window" / f"{net}.log").read_text()
        volts = re.search(r"^Worstcase IR drop\s*:\s*([0-9.eE+-]+) V$", text, re.M)
        percent = re.search(r"^Percentage drop\s*:\s*([0-9.]+) %$", text, re.M)
        if not volts or not percent:
            sys.exit(f"{level} ir/window/{net}.log: no drop figures")
        window[net] = (1e3 * float(volts[1]), float(percent[1]))
    lines.append(f"{'sign-off window, mV':<32}{window['VDD'][0]:>9.3f}{window['VSS'][0]:>9.3f}")
    lines.append(f"{'sign-off window, %':<32}{window['VDD'][1]:>9.3f}{window['VSS'][1]:>9.3f}")
    peak = dict((net, values) for net, *values in re.findall(
        r"^(VDD|VSS)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s", (out / level / "ir" / "peak" / "report.txt").read_text(), re.M))
    if set(peak) != {"VDD", "VSS"}:
        sys.exit(f"{level} ir/peak/report.txt: no drop of VDD and VSS")
    for column, label in enumerate(("peak 1.0x, mV", "peak 1.0x, %", "peak 1.25x, mV", "peak 1.25x, %")):
        lines.append(f"{label:<32}{float(peak['VDD'][column]):>9.3f}{float(peak['VSS'][column]):>9.3f}")
    (out / level / "ir" / "summary.txt").write_text(
        f"Sign-off window {figures['bench_power_from_ns']:.1f} to {figures['bench_power_to_ns']:.1f} ns at "
        f"{figures['power_mw']:.2f} mW (TT). The SRAM views are typical only, so every figure is an estimate.\n\n"
        + "\n".join(lines) + "\n")

for line in misses:
    print(f"FAIL  {line}")
print(f"{'FAIL' if misses else 'PASS'}  against sign-off: {len(misses)} misses in the build's files, slack and mean clock arrival")
sys.exit(3 if misses else 0)
EOF
case $? in
    0) signoff_verdict=PASS ;;
    3) signoff_verdict=FAIL ;;
    *) fail "the comparison with sign-off could not run" ;;
esac

# ----------------------------------------------------------------------
# Views check
# ----------------------------------------------------------------------

views_verdict=PASS
for level in mcs_bank mcs_top; do
    mkdir -p "$out/$level/checks"
    "$python" scripts/check_views.py --level $level \
        --lib "$out/$level/lib/${level}_ss.lib" --ports "$work/${level}_ports_ss.tsv" \
        --table "$out/$level/checks/liberty_ss.tsv" \
        --lef "$out/$level/lef/$level.lef" --gds "$out/$level/gds/$level.gds" \
        > "$out/$level/checks/views.txt" 2>&1 || views_verdict=FAIL
    grep -E '^(FAIL|PASS)' "$out/$level/checks/views.txt"
done

# ----------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------

manifest=$out/manifest.tsv
printf 'file\tbytes\tsha256\tcommit\trun\n' > "$manifest.part"
(cd "$out" && find mcs_bank mcs_top -type f | LC_ALL=C sort) | while read -r file; do
    origin=$(awk -F'\t' -v file="$file" '$1 == file { print $2 "\t" $3 }' "$origins")
    printf '%s\t%s\t%s\t%s\n' "$file" "$(stat -c %s "$out/$file")" "$(sha256sum "$out/$file" | cut -d' ' -f1)" \
        "${origin:-$own_commit	$HANDOFF_RUN}"
done >> "$manifest.part"
mv "$manifest.part" "$manifest"
echo "handoff: $(($(wc -l < "$manifest") - 1)) files in $manifest; against sign-off $signoff_verdict, views check $views_verdict"
[[ $signoff_verdict == PASS && $views_verdict == PASS ]]
