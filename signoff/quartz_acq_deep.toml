# Release 1.5, the deep-FIFO derivative of the 900 MSa/s grade
include = "signoff/quartz_acq_deep.limits.toml"
design = "designs/quartz_acq_deep.json"

# The routing check of the taller top ran one tile past its 30 minutes
# beside other runs (run deep-2), so every time-out is doubled
patience = 6

# The derivative's routed top with decap cells in place of the fill cells of
# its open rows, and fill added to its GDS with the grade's partition,
# filled again around this top's shapes, in its partition cells

[files]
synth = "build/deep/build/top/synth/quartz_acq.v"
def = "build/decap_deep/quartz_acq.def"
gds = "build/fill_deep/quartz_acq.gds"

# DRC runs the kit's main rules on the top. The extra rule decks are left
# out, as at a release of a block over 10,000 cells, and the partition
# passes them in its own sign-off.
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
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "acq_channel"
lef = "build/grade/build/channel/handoff_views/acq_channel.lef"
gds = "build/fill_deep/acq_channel.gds"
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

# The chip feeds the supplies only at the west and east edges, where the
# supply pins are the TopMetal2 strap ends. Each strap is fed 1 um inside
# each end; the points are the output of scripts/edge_sources.py on the
# routed DEF.
[power]
sources.VDD = [
  ["TopMetal2", 1.0, 38.98], ["TopMetal2", 6539.0, 38.98],
  ["TopMetal2", 1.0, 89.38], ["TopMetal2", 6539.0, 89.38],
  ["TopMetal2", 1.0, 139.78], ["TopMetal2", 6539.0, 139.78],
  ["TopMetal2", 1.0, 190.18], ["TopMetal2", 6539.0, 190.18],
  ["TopMetal2", 1.0, 240.58], ["TopMetal2", 6539.0, 240.58],
  ["TopMetal2", 1.0, 290.98], ["TopMetal2", 6539.0, 290.98],
  ["TopMetal2", 1.0, 341.38], ["TopMetal2", 6539.0, 341.38],
  ["TopMetal2", 1.0, 391.78], ["TopMetal2", 6539.0, 391.78],
  ["TopMetal2", 1.0, 442.18], ["TopMetal2", 6539.0, 442.18],
  ["TopMetal2", 1.0, 492.58], ["TopMetal2", 6539.0, 492.58],
  ["TopMetal2", 1.0, 542.98], ["TopMetal2", 6539.0, 542.98],
  ["TopMetal2", 1.0, 593.38], ["TopMetal2", 6539.0, 593.38],
  ["TopMetal2", 1.0, 643.78], ["TopMetal2", 6539.0, 643.78],
  ["TopMetal2", 1.0, 694.18], ["TopMetal2", 6539.0, 694.18],
  ["TopMetal2", 1.0, 744.58], ["TopMetal2", 6539.0, 744.58],
  ["TopMetal2", 1.0, 794.98], ["TopMetal2", 6539.0, 794.98],
  ["TopMetal2", 1.0, 845.38], ["TopMetal2", 6539.0, 845.38],
  ["TopMetal2", 1.0, 895.78], ["TopMetal2", 6539.0, 895.78],
  ["TopMetal2", 1.0, 946.18], ["TopMetal2", 6539.0, 946.18],
  ["TopMetal2", 1.0, 996.58], ["TopMetal2", 6539.0, 996.58],
  ["TopMetal2", 1.0, 1046.98], ["TopMetal2", 6539.0, 1046.98],
  ["TopMetal2", 1.0, 1097.38], ["TopMetal2", 6539.0, 1097.38],
  ["TopMetal2", 1.0, 1147.78], ["TopMetal2", 6539.0, 1147.78],
]
sources.VSS = [
  ["TopMetal2", 1.0, 13.78], ["TopMetal2", 6539.0, 13.78],
  ["TopMetal2", 1.0, 64.18], ["TopMetal2", 6539.0, 64.18],
  ["TopMetal2", 1.0, 114.58], ["TopMetal2", 6539.0, 114.58],
  ["TopMetal2", 1.0, 164.98], ["TopMetal2", 6539.0, 164.98],
  ["TopMetal2", 1.0, 215.38], ["TopMetal2", 6539.0, 215.38],
  ["TopMetal2", 1.0, 265.78], ["TopMetal2", 6539.0, 265.78],
  ["TopMetal2", 1.0, 316.18], ["TopMetal2", 6539.0, 316.18],
  ["TopMetal2", 1.0, 366.58], ["TopMetal2", 6539.0, 366.58],
  ["TopMetal2", 1.0, 416.98], ["TopMetal2", 6539.0, 416.98],
  ["TopMetal2", 1.0, 467.38], ["TopMetal2", 6539.0, 467.38],
  ["TopMetal2", 1.0, 517.78], ["TopMetal2", 6539.0, 517.78],
  ["TopMetal2", 1.0, 568.18], ["TopMetal2", 6539.0, 568.18],
  ["TopMetal2", 1.0, 618.58], ["TopMetal2", 6539.0, 618.58],
  ["TopMetal2", 1.0, 668.98], ["TopMetal2", 6539.0, 668.98],
  ["TopMetal2", 1.0, 719.38], ["TopMetal2", 6539.0, 719.38],
  ["TopMetal2", 1.0, 769.78], ["TopMetal2", 6539.0, 769.78],
  ["TopMetal2", 1.0, 820.18], ["TopMetal2", 6539.0, 820.18],
  ["TopMetal2", 1.0, 870.58], ["TopMetal2", 6539.0, 870.58],
  ["TopMetal2", 1.0, 920.98], ["TopMetal2", 6539.0, 920.98],
  ["TopMetal2", 1.0, 971.38], ["TopMetal2", 6539.0, 971.38],
  ["TopMetal2", 1.0, 1021.78], ["TopMetal2", 6539.0, 1021.78],
  ["TopMetal2", 1.0, 1072.18], ["TopMetal2", 6539.0, 1072.18],
  ["TopMetal2", 1.0, 1122.58], ["TopMetal2", 6539.0, 1122.58],
]
