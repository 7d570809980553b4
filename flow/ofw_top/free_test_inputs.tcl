# Flow timing with the test inputs free

# The functional constraints hold test_mode and scan_en at 0. The flow times
# both states at once, so that repair also sees the shift paths and the clock
# gates with their test enable high.
unset_case_analysis [get_ports {test_mode scan_en}]
