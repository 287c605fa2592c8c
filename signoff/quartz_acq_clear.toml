include = "signoff/quartz_acq.limits.toml"
design = "designs/quartz_acq_clear.json"

# Release 1.1: the counter clear, an ECO on the routed top of release 1.0.
# The netlist is the patched RTL's, synthesized as release 1.0's top is.
[files]
synth = "build/clear/synth/quartz_acq.v"
def = "build/clear/final/quartz_acq.def"
gds = "build/clear/final/quartz_acq.gds"

# DRC runs the kit's main rules on the top. The extra rule decks are left
# out, as at a release of a block over 10,000 cells: on the first routed top
# two of them had not ended after 55 minutes, and the partition passes them
# in its own sign-off.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/quartz_acq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quartz_acq_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "acq_channel"
lef = "build/channel/views/acq_channel.lef"
gds = "build/channel/final/acq_channel.gds"
lib = { slow = "build/channel/views/acq_channel_slow.lib", typical = "build/channel/views/acq_channel_typ.lib", fast = "build/channel/views/acq_channel_fast.lib" }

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
reason = "link-up clears the link-up register without a clock and is released through two flops on ch_clkN"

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
reason = "the layout swaps every top flop to its scan twin after the floorplan and stitches chains 16 to 21, one per clock root, by location after global placement; the RTL only declares the scan ports. With scan_en held at 0 the scan inputs reach no register, so they need no crossing entry"

# The ECO starts from release 1.0's routed top after its timing ECO and
# changes only what the patch needs: the new cells go into free rows with
# every start cell held in place, only the changed nets are routed, and the
# clock nets, the scan_clk trunk and the TopMetal2 grid stay as they were.
[frozen]
start = "build/top/eco/quartz_acq.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal2"]
except = [
  "_10583_", "_10584_", "_10586_", "_10589_", "_10590_", "_10591_", "_10593_", "_10595_",
  "_10596_", "_10599_", "_10600_", "_10602_", "_10604_", "_10606_", "_10607_", "_10608_",
  "_10609_", "_10610_", "_10611_", "_10640_", "_10641_", "_10644_", "_10645_", "_10647_",
  "_10648_", "_10649_", "_10650_", "_10651_", "_10652_", "_10653_", "_10654_", "_10655_",
  "_10656_", "_10657_", "_10658_", "_10659_", "_10660_", "_10661_", "_10662_", "_10663_",
  "_10664_", "_10665_", "_10666_", "_10667_", "_10668_", "_10669_", "_10684_", "_10685_",
  "_10687_", "_10690_", "_10691_", "_10692_", "_10694_", "_10696_", "_10697_", "_10698_",
  "_10699_", "_10700_", "_10701_", "_10702_", "_10703_", "_10704_", "_10705_", "_10706_",
  "_10707_", "_10708_", "_10709_", "_10710_", "_10711_", "_10712_", "_10713_", "_10722_",
  "_10723_", "_10726_", "_10727_", "_10729_", "_10730_", "_10731_", "_10732_", "_10733_",
  "_10734_", "_10735_", "_10736_", "_10737_", "_10738_", "_10739_", "_10740_", "_10741_",
  "_10742_", "_10743_", "_10744_", "_10745_", "_10746_", "_10747_", "_10748_", "_10749_",
  "_10750_", "_10751_", "_10762_", "_10763_", "_10765_", "_10768_", "_10769_", "_10770_",
  "_10772_", "_10774_", "_10775_", "_10778_", "_10779_", "_10781_", "_10782_", "_10783_",
  "_10784_", "_10785_", "_10786_", "_10787_", "_10788_", "_10789_", "_10790_", "_10791_",
  "_10800_", "_10801_", "_10804_", "_10805_", "_10808_", "_10809_", "_10811_", "_10812_",
  "_10813_", "_10814_", "_10815_", "_10816_", "_10817_", "_10818_", "_10819_", "_10820_",
  "_10821_", "_10822_", "_10823_", "_10824_", "_10825_", "_10826_", "_10827_", "_10828_",
  "_10829_", "_10844_", "_10845_", "_10847_", "_10850_", "_10851_", "_10852_", "_10854_",
  "_10856_", "_10857_", "_10859_", "_10860_", "_10861_", "_10862_", "_10863_", "_10864_",
  "_10865_", "_10866_", "_10867_", "_10868_", "_10869_", "_10870_", "_10871_", "_10872_",
  "_10873_", "_10881_", "_10882_", "_10885_", "_10886_", "_10889_", "_10890_", "_10891_",
  "_10893_", "_10895_", "_10896_", "_10899_", "_10900_", "_10901_", "_10902_", "_10903_",
  "_10904_", "_10905_", "_10906_", "_10907_", "_10908_", "_10909_", "_10910_", "_11678_",
  "_11679_", "_11772_", "_11773_", "_11867_", "_11868_", "_11962_", "_11963_", "_15473_",
  "_15479_", "_15480_", "_15481_", "_15484_", "_15485_", "_15486_", "_15487_", "_15488_",
  "_15491_", "_15493_", "_15494_", "_16387_", "_16388_", "_16389_", "_16390_", "_16475_",
  "_16476_", "_16477_", "_16478_", "hold8950", "hold9148", "hold9232",
]
reason = "the patch rebuilds the cones of 138 register inputs from the new synthesis and leaves these routed cells of the old cones unread, so the ECO removes them; the list is the edit list's removed cells, written by make clear-except"

# Bounds of the change, at twice the estimate from the patch before the first
# ECO run (run eco-1). The patched counters and bus decode give 138 register
# inputs of a new function, whose cones take 444 new cells and leave 222
# routed cells unread, and touch about 1,070 nets, with some antenna diodes
# on top. No start cell moves.
[[goal]]
figure = "cells_added"
max = 900.0

[[goal]]
figure = "cells_removed"
max = 444.0

[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "nets_rerouted"
max = 2200.0
