# Caprera-MLS FULL mode

set link_clock lclk_a
set shift_mode 0

source constraints/caprera_mls_clocks.sdc

# Hold the gated lclk_b branch at 0, so that lclk is timed as lclk_a alone
set_case_analysis 0 [get_pins u_lclk_mux.u_or/B]

# Hold the test clock muxes on the functional clocks, as in operation
set_case_analysis 0 [get_ports scan_mode]

# Hold every scan flop on its functional input, as in operation
set_case_analysis 0 [get_ports scan_en]

source constraints/caprera_mls_ports.sdc
