# Caprera-MLS SHIFT mode

set shift_mode 1

source constraints/caprera_mls_clocks.sdc

# Select scan_clk at both clock roots
set_case_analysis 1 [get_ports scan_mode]

# Select the scan input of every scan flop
set_case_analysis 1 [get_ports scan_en]

source constraints/caprera_mls_ports.sdc
