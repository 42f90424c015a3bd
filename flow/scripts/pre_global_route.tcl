# Global-route setup margin (PRE_GLOBAL_ROUTE_TCL)
# The routed, extracted WNS must land within 20 ps of the figure at global
# route. Repair here aims 10 ps above zero, half of that window, until the
# RC correlation gives the measured offset.
set ::env(SETUP_SLACK_MARGIN) 10
