# Caprera-MLS flow settings

# Synthesis
set clock_gate_min_bits 32

# Floorplan
set core_utilization 0.54
set core_margin 2.16
set keepout_size {30 40}
set sram_master fakeram7_64x256
set sram_gap 4.32
set macro_halo 2.16
set tap_distance 25

# Keep the outline of RTL freeze through later RTL changes
set die_size {223.56 289.44}

# Pins
set pin_layers_east_west {M4 M6}
set pin_layers_north_south {M5 M7}

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# Scan
set scan_chains 16

# Chains 0 to 2 hold the cclk flops and the rest the lclk flops. The split follows the synthesized
# flop counts (about 7,000 and 27,000), and the port constraints name the same chains.
set scan_cclk_chains 3

# Placement
set place_density 0.60
set thread_count 8
