# At-speed scan capture mode, read ahead of auriga_cep.sdc
set sdc_mode capture

# Resets come straight from the ports under test
set_case_analysis 1 [get_ports scan_mode]
# Flops take functional data
set_case_analysis 0 [get_ports scan_en]
# At-speed capture patterns hold both resets inactive, so the reset network
# is tested only by patterns at shift speed, where shift.sdc times it
set_case_analysis 1 [get_ports core_rst_n]
# Same for the fab reset (see above)
set_case_analysis 1 [get_ports fab_rst_n]
