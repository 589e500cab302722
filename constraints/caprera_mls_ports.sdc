# Caprera-MLS port budgets

source /opt/signoff/sdc.tcl

# Give a port group its share of a clock period on both sides
#
# Each clock's mean arrival is measured once per reading of this file and shared by the clock's
# groups, since a measurement walks the clock pins of every register (about 4 s at SS in run r28)
# and no budget moves a register's clock. The table is cleared on every reading, because a session
# that reads another mode, or the same mode after a repair, must measure again.
set port_edges {}
proc set_port_budget {clock share inputs outputs {add {}}} {
  global port_edges
  set budget [expr {$share * [get_property [get_clocks $clock] period]}]
  if {![dict exists $port_edges $clock]} {
    dict set port_edges $clock [at_mean_arrival $clock]
  }
  set edge [dict get $port_edges $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$edge -max $budget {*}$add $inputs
    set_input_delay {*}$edge -min 0 {*}$add $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$edge -max $budget {*}$add $outputs
    set_output_delay {*}$edge -min 0 {*}$add $outputs
  }
}

# Input drivers, clocks included
# Leave them out when a timing model is written, since write_timing_model adds the driver to every arc
if {![info exists ::timing_model_session] || !$::timing_model_session} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Output loads
if {$shift_mode} {
  set_load 10 [all_outputs]
} else {
  set_load 4 [get_ports {tx_data* tx_ctl*}]
  set_load 10 [get_ports {wr_ready rd_ready eg_*}]
  set_load 10 [get_ports {reg_ack reg_rdata* scan_out*}]
}

if {$shift_mode} {

  # Every port against the tester clock
  set_port_budget scan_clk 0.25 \
    [get_ports {wr_valid wr_data* wr_addr* wr_last rd_valid rd_addr* rd_queue* eg_ready reg_req reg_write reg_addr*
      reg_wdata* rx_data* rx_ctl* scan_in* scan_mode scan_en}] \
    [get_ports {wr_ready rd_ready eg_valid eg_data* eg_queue* eg_last eg_error reg_ack reg_rdata* tx_* scan_out*}]

} else {

  # Link PHY words
  set_port_budget $link_clock 0.40 [get_ports {rx_data* rx_ctl*}] [get_ports {tx_data* tx_ctl*}]

  # Write cells and read requests
  set_port_budget cclk 0.50 [get_ports {wr_valid wr_data* wr_addr* wr_last rd_valid rd_addr* rd_queue*}] \
    [get_ports {wr_ready rd_ready}]

  # Egress
  set_port_budget cclk 0.50 [get_ports eg_ready] [get_ports {eg_valid eg_data* eg_queue* eg_last eg_error}]

  # Register port
  set_port_budget cclk 0.50 [get_ports {reg_req reg_write reg_addr* reg_wdata*}] [get_ports {reg_ack reg_rdata*}]

  # Test controls, held by case analysis in this mode
  set_port_budget cclk 0.50 [get_ports {scan_mode scan_en}] {}

  # Scan chain ends, each against the clock of its chain's flops
  #
  # Chains 0 to 2 hold cclk flops and chains 3 to 15 link clock flops, as the flow stitches them.
  set cclk_chain_ports [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
  set cclk_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
  set link_chain_inputs {}
  set link_chain_outputs {}
  for {set chain 3} {$chain < 16} {incr chain} {
    lappend link_chain_inputs "scan_in\[$chain\]"
    lappend link_chain_outputs "scan_out\[$chain\]"
  }
  set_port_budget cclk 0.50 $cclk_chain_ports $cclk_chain_outputs
  set_port_budget $link_clock 0.50 [get_ports $link_chain_inputs] [get_ports $link_chain_outputs]
}

# Resets
#
# crst_n and lrst_n are asserted asynchronously and only reach reset synchronizers and the block
# reset of the link clock mux, whose flops clear asynchronously. The synchronizers inside ingress
# and egress close wr_ready, rd_ready and eg_valid at the fall through their asynchronous set and
# an AND gate. Static timing does not trace a set-to-output arc, so that path is timed only up to
# the set pin, by the bound below.

# Bound the reset inputs to one cclk period, so that every synchronizer sees the assertion in the same cycle
set_max_delay 1000 -ignore_clock_latency -from [get_ports {crst_n lrst_n}]

# Drop hold on the reset inputs, because the synchronizers release them on their own clocks
set_false_path -hold -from [get_ports {crst_n lrst_n}]
