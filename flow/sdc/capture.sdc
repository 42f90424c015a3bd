# At-speed scan capture mode, read ahead of auriga_cep.sdc
set sdc_mode capture

# Resets come straight from the ports under test
set_case_analysis 1 [get_ports scan_mode]
# Flops take functional data
set_case_analysis 0 [get_ports scan_en]
