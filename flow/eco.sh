#!/bin/sh
# ----------------------------------------------------------------------
# eco.sh    routed repair, again while the router stops on a pin
# ----------------------------------------------------------------------

# eco.tcl ends with status 3 when the detailed route stops on a pin
# without an access point, and notes that pin's cell for the next
# attempt. Any other failure ends the stage.
set -u
rm -f "$BUILD_DIR/5_4_eco_stuck.txt"
attempt=1
while [ $attempt -le 5 ]; do
    "$@"
    status=$?
    [ $status -eq 3 ] || exit $status
    attempt=$((attempt + 1))
done
echo "eco.sh: the detailed route stopped on a pin in every attempt" >&2
exit 1
