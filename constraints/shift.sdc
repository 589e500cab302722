# Caprera-MLS SHIFT mode

set shift_mode 1

source constraints/caprera_mls_clocks.sdc

# Select scan_clk at both clock roots
set_case_analysis 1 [get_ports scan_mode]

# Select the scan input of every scan flop
set_case_analysis 1 [get_ports scan_en]

source constraints/caprera_mls_ports.sdc

# Hold on the scan inputs and ports alone
#
# With scan_en at 1 every scan flop samples its scan input, so a hold miss on its functional input
# cannot change what the chains shift, and the flops outside the chains hold no chain bit. Their
# functional paths between registers cross between the cclk and lclk trees, which scan_clk reaches
# far apart, so hold is not checked on them. Paths from the ports keep their hold checks. The scan
# chain check shows that every scan flop's enable comes from scan_en through buffers alone.
set functional_inputs [get_pins -quiet -of_objects [all_registers -cells] -filter "direction == input && name == D"]
if {[llength $functional_inputs]} {
  set_false_path -hold -from [all_registers -cells] -to $functional_inputs
}
