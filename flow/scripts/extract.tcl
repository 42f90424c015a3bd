# OpenRCX extraction of a routed database with the kit's resistances
#
# openroad -no_init -exit flow/scripts/extract.tcl with ODB, SPEF and
# PLATFORM_DIR set.

set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(ODB)

# The flow's set_layer_rc calls write the fitted RC table into the database's
# technology, and OpenRCX takes wire and via resistance from there. The
# platform's table restores the kit's values, which sign-off extracts with.
source $platform/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
