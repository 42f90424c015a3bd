#!/usr/bin/env bash
# Stand-in for the OpenROAD command line in the eco-route-cases test
# (mk/verify.mk): it plays the router's outcomes that eco_route.sh must
# handle. STUB_CASE picks the play:
#   clean   succeeds only when every signal net is rerouted (RIP_ALL=1)
#   stop    stops with DRT-1231 on one pin
#   other   stops with another error
# Each call is counted in STUB_CALLS; a success appends "after:" to REPORT.
set -u
echo call >> "$STUB_CALLS"
pin='u_config.tweak_key_high\[45\]$_DFF_P_/SE'
case $STUB_CASE in
clean)
	if [ "$RIP_ALL" = 1 ]; then
		echo "after: 0 slew and 0 capacitance violations, setup WNS 1.0 ps, hold WNS 9.0 ps" >> "$REPORT"
		exit 0
	fi
	echo "[ERROR DRT-1231] Pin $pin does not have access point"
	exit 1 ;;
stop)
	echo "[ERROR DRT-1231] Pin $pin does not have access point"
	exit 1 ;;
other)
	echo "[ERROR DRT-0073] No access point for u_a.b/D."
	exit 1 ;;
esac
echo "eco_route_stub.sh: unknown STUB_CASE $STUB_CASE"
exit 2
