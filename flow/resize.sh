#!/bin/sh
# ----------------------------------------------------------------------
# resize.sh    second routed repair, in passes, each judged on the
#              extraction of the one before
# ----------------------------------------------------------------------

# Each step is an OpenROAD session of its own (extract.tcl tells why).
# Pass 1 reads the first routed repair (5_4_eco) and its extraction; each
# later pass reads the pass before it (5_5_resize) and its extraction,
# since the nets a pass reroutes come out of the router with wires other
# than the ones it judged them on (run 014: up to 51 ps more slew). A pass
# that finds its input clean ends with status 4 and writes nothing. As in
# eco.sh, a pass runs again, up to five times, while its detailed route
# stops on a pin without an access point (status 3).
set -u
passes=3
env STAGE_DB=5_4_eco "$@" flow/extract.tcl || exit 1
pass=1
while [ $pass -le $passes ]; do
    if [ $pass -gt 1 ]; then
        env STAGE_DB=5_5_resize "$@" flow/extract.tcl || exit 1
    fi
    rm -f "$BUILD_DIR/5_5_resize_stuck.txt"
    attempt=1
    while :; do
        env RESIZE_PASS=$pass "$@" flow/resize.tcl
        status=$?
        [ $status -eq 3 ] || break
        attempt=$((attempt + 1))
        if [ $attempt -gt 5 ]; then
            echo "resize.sh: pass $pass: the detailed route stopped on a pin in every attempt" >&2
            exit 1
        fi
    done
    [ $status -eq 4 ] && exit 0
    [ $status -eq 0 ] || exit $status
    pass=$((pass + 1))
done
