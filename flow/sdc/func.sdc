# Functional mode, read ahead of auriga_cep.sdc
set sdc_mode func

# Test logic idle in functional use
set_case_analysis 0 [get_ports scan_mode]
# Scan shift off in functional use
set_case_analysis 0 [get_ports scan_en]
