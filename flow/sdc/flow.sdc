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
