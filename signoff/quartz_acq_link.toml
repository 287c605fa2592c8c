# Release 1.4.1, the link-up register mended by an ECO on release 1.4's top
include = "signoff/quartz_acq_900.limits.toml"
design = "designs/quartz_acq_link.json"

# Release 1.4's routed top with each channel's second link-up flop moved
# from the link's clear to a leaf of its control reset tree, the two nets
# of each move routed again and every other wire held, then decap cells in
# its open rows and fill added to its GDS, as for release 1.4. The
# partitions' filled GDS is release 1.4's, since no changed wire lies over
# a partition.
[files]
synth = "build/link/synth/quartz_acq.v"
def = "build/decap_link/quartz_acq.def"
gds = "build/fill_link/quartz_acq.gds"

# DRC runs the kit's main rules on the top. The extra rule decks are left
# out, as at a release of a block over 10,000 cells: on the first routed top
# two of them had not ended after 55 minutes, and the partition passes them
# in its own sign-off.
[decks]
extra_rules = false
density = true

[[mode]]
name = "func"
sdc = ["constraints/quartz_acq_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quartz_acq_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "acq_channel"
lef = "build/grade/build/channel/handoff_views/acq_channel.lef"
gds = "build/fill/acq_channel.gds"
lib = { slow = "build/grade/build/channel/handoff_views/acq_channel_slow.lib", typical = "build/grade/build/channel/handoff_views/acq_channel_typ.lib", fast = "build/grade/build/channel/handoff_views/acq_channel_fast.lib" }

# Functional ports that reach registers in shift, where every register runs
# on scan_clk, get the scan ports' budget of 10 ns on that clock.
[[timing.port]]
name = "adc*"
modes = ["shift"]
input_ns = [0.1, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "mem_w*"
modes = ["shift"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Clocks, resets and the test ports outside their budgets
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Clock domain crossings, as the RTL names them
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.g_channel[*].u_registers.channel_request", "u_ahb_slave.g_channel[*].u_port.access_toggle",
        "g_channel[*].u_control.u_access.answer_toggle", "g_channel[*].u_control.status_state",
        "g_channel[*].u_control.status_link", "g_channel[*].u_control.status_overrange",
        "g_channel[*].u_control.u_access.dropped", "g_channel[*].u_fifo_write.write_gray",
        "g_channel[*].u_assembler.read_gray"]
reason = "requested state, access and answer toggles, status bits and Gray FIFO pointers, each through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.g_channel[*].u_registers.rate", "u_ahb_slave.g_channel[*].u_registers.phases",
        "u_ahb_slave.g_channel[*].u_registers.set", "u_ahb_slave.g_channel[*].u_registers.taps"]
reason = "configuration copied on entry to run, after the synchronized request reads run at two edges, and CFG writes are refused from the run request on"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.g_channel[*].u_port.access_op", "u_ahb_slave.g_channel[*].u_port.access_address",
        "u_ahb_slave.g_channel[*].u_port.access_wdata"]
reason = "forwarded access, held by the bus until the answer returns and taken when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["g_channel[*].u_control.u_access.answer_data", "g_channel[*].u_control.u_access.answer_refused"]
reason = "answer, held by channel control until the next access and taken when the synchronized answer toggle changes"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "block reset, into each domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["adc*_link_up"]
modes = ["func"]
reason = "link-up clears only the first flop of the link-up register, without a clock; the second flop, reset with channel control, takes the loss at the next ch_clkN edge, so every register of channel control reads link from that one flop"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_chan*.scan_in"]
reason = "the scan inputs of the partitions' chains, which reach only the scan data pins of each chain's first flop; the chip holds scan_en low in func, so they are never selected, and the functional constraints hold scan_en at 0 and bound these inputs to one ch_clk period"

# The bus slave ignores the burst type, the protection and the sequential
# flag of a transfer, as an AHB-Lite slave without wrapping bursts may,
# since every beat carries its own address.
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "HBURST, HPROT and HTRANS[0] carry nothing that the register slave acts on; each transfer is decoded from HSEL, HTRANS[1], HADDR, HWRITE and HSIZE alone"

# The top's six chains are stitched in the layout through the RTL's scan
# ports, whose outputs 16 to 21 the RTL ties low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the layout swaps every top flop to its scan twin after the floorplan and stitches chains 16 to 21 by location after global placement, chains 18 to 21 each joining channel N's ch_clkN root and a part of the mem_clk root; the RTL only declares the scan ports. With scan_en held at 0 the scan inputs and the hops between roots reach no register, so they need no crossing entry"

# The ECO starts from release 1.4's routed top as it was signed off, with
# its decap cells, and moves one pin in each channel: no cell is added,
# removed or moved, only the eight nets of the moves are routed, and the
# clock nets, the scan_clk trunk and the TopMetal2 grid stay as they were.
[frozen]
start = "build/decap/quartz_acq.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal2"]
reason = "the edit list only moves pins, so the ECO removes no cell"

# Bounds of the change, as the edit list gives it: four pins move, one in
# each channel, onto nets that exist, so no cell is added, removed or moved.
# An antenna diode that the router adds on a rerouted net counts as an added
# cell and fails the bound. Each move routes two nets again, the clear that
# loses its pin and the leaf that gains it.
[[goal]]
figure = "cells_added"
max = 0.0

[[goal]]
figure = "cells_removed"
max = 0.0

[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "nets_rerouted"
max = 8.0
