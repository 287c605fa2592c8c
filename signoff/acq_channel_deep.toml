# Release 1.5, the grade's routed partition under the deep-FIFO derivative
include = "signoff/acq_channel_900.limits.toml"
design = "designs/acq_channel_900.json"

# The grade's routed partition, unchanged in the database, with metal and
# front-end fill made again around the derivative's top shapes. This GDS
# serves only under the derivative's top, whose sign-off takes this run as
# the proof that the partition cell is clean.

[files]
synth = "build/grade/build/channel/synth/acq_channel.v"
def = "build/grade/build/channel/final/acq_channel.def"
gds = "build/fill_deep/acq_channel.gds"

# The kit's density rules are not run on this partition alone: its
# TopMetal2 is left empty under the derivative's 12 um supply straps, which
# cover 47.6% of the top's TopMetal2, so TopMetal2 reads 0% here against
# the kit's 25%. The derivative's own sign-off runs the density rules on
# the whole filled top, this partition cell included.
[decks]
density = false

[[mode]]
name = "func"
sdc = ["constraints/acq_channel_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_channel_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Port budgets of the partition, as derived in its constraints

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.1, 3.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "run"
modes = ["func"]
input_ns = [0.1, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.1, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.1, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "coef_req"
modes = ["func"]
input_ns = [0.1, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "coef_write"
modes = ["func"]
input_ns = [0.1, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "coef_addr*"
modes = ["func"]
input_ns = [0.1, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "coef_wdata*"
modes = ["func"]
input_ns = [0.1, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.1, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "idle"
modes = ["func"]
output_ns = [0.0, 3.0]
load_ff = 10

[[timing.port]]
name = "coef_ack"
modes = ["func"]
output_ns = [0.0, 3.0]
load_ff = 10

[[timing.port]]
name = "coef_rdata*"
modes = ["func"]
output_ns = [0.0, 3.0]
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.0]
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.0]
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 15.0]
output_ns = [0.0, 15.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan chains are stitched in the layout through the RTL's scan ports
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports and ties scan_out low; the layout swaps every flop to its scan twin and stitches the four chains by location after global placement, so the chains exist only from the layout on"
