#!/usr/bin/env bash
# Detailed routing of an ECO pass (eco_route.tcl), from the pass's
# global-route database, with the wires of every signal net taken away and
# the global-route guides kept
#
# eco_route.sh GRT_ODB OUTPUT_ODB REPORT LOG_ROOT, with OPENROAD (the
# command line that runs a script), PLATFORM_DIR, PLATFORM_OUT and FLOW_DIR
# in the environment.
#
# Every incremental route of this block's ECO, the changed nets alone
# rerouted, has stopped with DRT-1231 on the SE pin of a scan_en branch
# that the pass had not touched (release-5, release-7, release-8,
# eco-restart-1 and release-9), and in release-9 a second attempt with the
# named nets' wires taken stopped again on another one. Routing every
# signal net from the guides costs about one whole route and clears the
# stop, so the route starts there. Any stop fails the stage; DRT-1231 stops
# are named in the report.
set -u
[ $# -eq 4 ] || { echo "usage: eco_route.sh GRT_ODB OUTPUT_ODB REPORT LOG_ROOT" >&2; exit 2; }
grt_odb=$1 output_odb=$2 report=$3 log_root=$4
: "${OPENROAD:?eco_route.sh: OPENROAD is not set}"
[ -f "$grt_odb" ] || { echo "eco_route.sh: $grt_odb is missing" >&2; exit 1; }
[ -f "$report" ] || { echo "eco_route.sh: $report is missing" >&2; exit 1; }
script=$(dirname "$0")/eco_route.tcl
pins=${log_root}_rip_pins.txt
: > "$pins"
log=${log_root}_route.log
echo "route: every signal net from the guides" >> "$report"
if ODB=$grt_odb OUTPUT_ODB=$output_odb REPORT=$report RIP_PINS=$pins RIP_ALL=1 \
	$OPENROAD "$script" > "$log" 2>&1; then
	exit 0
fi
named=$(sed -n 's/^\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point$/\1/p' "$log")
if [ -n "$named" ]; then
	echo "route stopped with DRT-1231 on: $(echo $named)" | tee -a "$report" >&2
fi
echo "eco_route.sh: the route failed (log $log):" >&2
tail -30 "$log" >&2
exit 1
