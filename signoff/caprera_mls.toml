# Caprera-MLS sign-off configuration

include = "signoff/caprera_mls.limits.toml"
design = "design.json"

# The flow's output folder; another build of the flow can be judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[[mode]]
name = "FULL"
sdc = ["constraints/full.sdc"]

[[mode]]
name = "COMPAT"
sdc = ["constraints/compat.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

# The bench's thirteenth run. design.json lists the other twelve, the most that one bench may
# have, so this run counts for coverage and mutants but not for the bench group.
[[extra_bench]]
top = "caprera_mls_tb"
files = ["tb/mls_tb_pkg.sv", "tb/mls_device.sv", "tb/caprera_mls_tb.sv"]
plusargs = ["+test=interface"]

# Scan flops are swapped in and stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched in placement, so the synthesized netlist has neither"

# Clock-domain crossings

[[crossing]]
scheme = "other"
from = ["crst_n", "lrst_n"]
to = ["rate"]
reason = "the rate select clears asynchronously on the block reset alone, with both resets low; the block reset releases when the first of the two resets rises, and the rate select is then 0 and cannot be written until the cclk reset synchronizer releases, so the mux synchronizers leave reset sampling a steady value"

[[crossing]]
scheme = "reset"
from = ["crst_n", "lrst_n"]
reason = "asynchronous resets, asserted at once and released through a reset synchronizer on each clock, the port reset synchronizers of ingress and egress included; the link clock mux synchronizers and the rate select clear only on both"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.rd_gray", "u_cmd_fifo.u_sync_wr_pointer.d", "u_wd_fifo.rd_gray", "u_wd_fifo.u_sync_wr_pointer.d", "u_eg_fifo.rd_gray", "u_eg_fifo.u_sync_wr_pointer.d"]
reason = "Gray pointers of the three crossing FIFOs, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request", "u_config_sync.acknowledge", "u_counter_sync.request", "u_counter_sync.acknowledge"]
reason = "toggle handshakes of the configuration and counter transfers"

[[crossing]]
scheme = "synchroniser"
from = ["c_stop", "c_clear", "l_stopped", "l_cleared", "core_idle", "eg_fifo_empty"]
reason = "traffic control levels and idle status, each held for many cycles of the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["active_a", "active_b", "rate"]
gated_by = ["active_a", "active_b", "rate"]
reason = "link clock mux: each source samples the static rate select gated by the other source's enable, and the enables go to the status synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.storage", "u_wd_fifo.first_beat", "u_wd_fifo.second_beat", "u_eg_fifo.storage"]
reason = "FIFO words, written a source cycle before the Gray pointer that publishes them moves"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.held", "u_counter_sync.snapshot"]
reason = "held configuration and counter snapshot, captured only after the toggle handshake is seen"

# Register interface bits that no register uses: the top read-data bit is 0 in every register
# (the block identifier's top bit is 0 too), and no register takes write-data bits 30 and 31.
[[allow]]
what = "constant_output"
names = ["reg_rdata[31]"]
reason = "no register drives read-data bit 31; every register reads it as 0"

[[allow]]
what = "unread_input"
names = ["reg_wdata[30]", "reg_wdata[31]"]
reason = "no register takes write-data bits 30 and 31"
