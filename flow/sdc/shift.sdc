# Scan shift mode, read ahead of auriga_cep.sdc
set sdc_mode shift

# Resets come straight from the ports under test
set_case_analysis 1 [get_ports scan_mode]
# Flops take scan data and clock gates stay open
set_case_analysis 1 [get_ports scan_en]
