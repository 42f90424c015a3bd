# Constraints for placement and repair: functional periods, test controls free
#
# scan_en and scan_mode are left free so that shift paths get hold repair too.
# Sign-off reads the mode files instead.
set sdc_mode flow
source [file join $::env(FLOW_DIR) sdc auriga_cep.sdc]

# Test controls
# Every sign-off mode holds scan_mode and scan_en by case analysis, so they
# start no setup path there. Free here, their setup paths would be timed
# against both clocks at functional periods, which no mode does.
set_false_path -setup -from [get_ports {scan_mode scan_en}]

# Fanout bound for repair
# The routed length of a net with many loads runs well past its Steiner
# estimate. In full-pass-3 the worst path crossed a BUFx10 with 93 loads that
# the estimate put 64.5 ps short and that failed slew at FF, so repair splits
# every net above 32 loads. Sign-off holds only the Liberty limits.
set_max_fanout 32 [current_design]
