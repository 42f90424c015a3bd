#!/usr/bin/env bash
# Stand-in for the OpenROAD command line in the eco-route-cases test
# (mk/verify.mk): it plays the router's stops that eco_route.sh must handle.
# STUB_CASE picks the play:
#   once    attempt 1 stops with DRT-1231 on one pin; a later attempt that
#           was given the pin in RIP_PINS and RIP_ALL=1 succeeds
#   always  every attempt stops with DRT-1231
#   other   the attempt stops with another error
#   garbled a DRT-1231 line that names no pin
# Each call is counted in STUB_CALLS; a success appends "after:" to REPORT.
set -u
echo call >> "$STUB_CALLS"
pin='u_config.tweak_key_high\[45\]$_DFF_P_/SE'
case $STUB_CASE in
once)
	if [ "$RIP_ALL" = 1 ] && grep -qxF "$pin" "$RIP_PINS"; then
		echo "after: 0 slew and 0 capacitance violations, setup WNS 1.0 ps, hold WNS 9.0 ps" >> "$REPORT"
		exit 0
	fi
	echo "[ERROR DRT-1231] Pin $pin does not have access point"
	exit 1 ;;
always)
	echo "[ERROR DRT-1231] Pin u_a.b$(wc -l < "$STUB_CALLS")/D does not have access point"
	exit 1 ;;
other)
	echo "[ERROR DRT-0073] No access point for u_a.b/D."
	exit 1 ;;
garbled)
	echo "[ERROR DRT-1231] Pin does not have access point"
	exit 1 ;;
esac
echo "eco_route_stub.sh: unknown STUB_CASE $STUB_CASE"
exit 2
