#!/usr/bin/env bash
# Detailed routing of an ECO pass (eco_route.tcl), started again from the
# pass's global-route database when the router stops with DRT-1231
#
# eco_route.sh GRT_ODB OUTPUT_ODB REPORT LOG_ROOT, with OPENROAD (the
# command line that runs a script), PLATFORM_DIR, PLATFORM_OUT and FLOW_DIR
# in the environment.
#
# Attempt 1 routes as the pass left it. If the router stops with DRT-1231,
# attempt 2 takes the wires of every signal net and keeps the guides; the
# pins that attempt 1 named are written to the report. (Taking only the
# named nets' wires stopped again on another scan enable pin, after
# 78 minutes, in release-9.) Any other stop, a DRT-1231 line that cannot
# be read, or a stop in attempt 2 fails the stage.
set -u
[ $# -eq 4 ] || { echo "usage: eco_route.sh GRT_ODB OUTPUT_ODB REPORT LOG_ROOT" >&2; exit 2; }
grt_odb=$1 output_odb=$2 report=$3 log_root=$4
: "${OPENROAD:?eco_route.sh: OPENROAD is not set}"
[ -f "$grt_odb" ] || { echo "eco_route.sh: $grt_odb is missing" >&2; exit 1; }
[ -f "$report" ] || { echo "eco_route.sh: $report is missing" >&2; exit 1; }
script=$(dirname "$0")/eco_route.tcl
pins=${log_root}_rip_pins.txt
: > "$pins"
for attempt in 1 2; do
	log=${log_root}_route_$attempt.log
	rip_all=0
	[ $attempt = 2 ] && rip_all=1
	echo "route attempt $attempt" >> "$report"
	if ODB=$grt_odb OUTPUT_ODB=$output_odb REPORT=$report RIP_PINS=$pins RIP_ALL=$rip_all \
		$OPENROAD "$script" > "$log" 2>&1; then
		exit 0
	fi
	stops=$(grep -c '^\[ERROR DRT-1231\]' "$log")
	if [ "$stops" = 0 ]; then
		echo "eco_route.sh: attempt $attempt failed (log $log):" >&2
		tail -30 "$log" >&2
		exit 1
	fi
	named=$(sed -n 's/^\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point$/\1/p' "$log")
	if [ "$(printf '%s\n' "$named" | grep -c .)" != "$stops" ]; then
		echo "eco_route.sh: a DRT-1231 line in $log names no pin:" >&2
		grep '^\[ERROR DRT-1231\]' "$log" >&2
		exit 1
	fi
	printf '%s\n' "$named" >> "$pins"
	sort -u -o "$pins" "$pins"
	echo "route attempt $attempt stopped with DRT-1231 on: $(echo $named)" | tee -a "$report"
done
echo "eco_route.sh: the router stopped in both attempts (logs ${log_root}_route_*.log)" >&2
exit 1
