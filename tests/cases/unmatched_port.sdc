# Names a port that auriga_cep does not have: the placement checks must fail
set_input_delay -clock core_clk 100 [get_ports s_axis_tid]
