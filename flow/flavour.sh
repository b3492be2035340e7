#!/bin/sh
# ----------------------------------------------------------------------
# flavour.sh    threshold-flavour repair of the top, chosen by flat
#               timing and applied to the routed database
# ----------------------------------------------------------------------

# Arguments: the OpenROAD command. STA names the sta command, BANK_DIR
# the bank's build folder. Each step is a session of its own, and each
# flat step one mode and one corner (flavour_paths.tcl).
set -u
swaps=$BUILD_DIR/5_6_flavour_swaps.txt
log=$BUILD_DIR/reports/5_6_flavour_paths.txt
rm -f "$swaps"
mkdir -p "$BUILD_DIR/reports"
: > "$log"

env STAGE_DB=5_5_resize "$@" flow/extract.tcl || exit 1
env FLAVOUR_STEP=netlist "$@" flow/flavour.tcl || exit 1

flat() {
    env FLAVOUR_STEP=$1 FLAVOUR_MODE=${2:-func} FLAVOUR_SWAPS="$swaps" \
        TOP_NETLIST="$BUILD_DIR/5_6_flavour_in.v" TOP_SPEF="$BUILD_DIR/5_5_resize.spef" \
        BANK_NETLIST="$BANK_DIR/6_final.v" BANK_SPEF="$BANK_DIR/6_final.spef" \
        $STA flow/flavour_paths.tcl > "$BUILD_DIR/5_6_flavour_$1${2:+_$2}.log" 2>&1
    status=$?
    grep '^flavour' "$BUILD_DIR/5_6_flavour_$1${2:+_$2}.log" | tee -a "$log"
    return $status
}
flat setup || exit 1
flat hold func || exit 1
flat hold shift || exit 1
flat verify || exit 1

env FLAVOUR_STEP=swap FLAVOUR_SWAPS="$swaps" "$@" flow/flavour.tcl || exit 1
cat "$BUILD_DIR/reports/5_6_flavour.txt"
