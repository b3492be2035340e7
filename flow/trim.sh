#!/bin/sh
# ----------------------------------------------------------------------
# trim.sh    port-skew and flat-hold trim of the top on the routed
#            database (trim.tcl, trim_paths.tcl)
# ----------------------------------------------------------------------

# Arguments: the OpenROAD command. STA names the sta command, BANK_DIR
# the bank's build folder. The route step ends with status 3 when the
# detailed route stops on a pin without an access point, as in eco.sh,
# and runs again with that pin's cell added.
set -u
clock_swaps=$BUILD_DIR/5_7_trim_clock.txt
hold_pins=$BUILD_DIR/5_7_trim_hold.txt
rm -f "$clock_swaps" "$hold_pins" "$BUILD_DIR/5_7_trim_stuck.txt"
mkdir -p "$BUILD_DIR/reports"

env TRIM_STEP=clock TRIM_CLOCK_SWAPS="$clock_swaps" "$@" flow/trim.tcl || exit 1
cat "$BUILD_DIR/reports/5_7_trim_clock.txt"

echo "# pin slack_ps, written by flow/trim_paths.tcl" > "$hold_pins"
for mode in func shift; do
    env TRIM_MODE=$mode TRIM_HOLD_PINS="$hold_pins" \
        TOP_NETLIST="$BUILD_DIR/5_7_trim_in.v" TOP_SPEF="$BUILD_DIR/5_5_resize.spef" \
        BANK_NETLIST="$BANK_DIR/6_final.v" BANK_SPEF="$BANK_DIR/6_final.spef" \
        $STA flow/trim_paths.tcl > "$BUILD_DIR/5_7_trim_hold_$mode.log" 2>&1
    status=$?
    grep '^trim' "$BUILD_DIR/5_7_trim_hold_$mode.log"
    [ $status -eq 0 ] || exit $status
done

attempt=1
while [ $attempt -le 5 ]; do
    env TRIM_STEP=route TRIM_CLOCK_SWAPS="$clock_swaps" TRIM_HOLD_PINS="$hold_pins" "$@" flow/trim.tcl
    status=$?
    if [ $status -eq 0 ]; then
        cat "$BUILD_DIR/reports/5_7_trim.txt"
        exit 0
    fi
    [ $status -eq 3 ] || exit $status
    attempt=$((attempt + 1))
done
echo "trim.sh: the detailed route stopped on a pin in every attempt" >&2
exit 1
