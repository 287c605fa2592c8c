include = "signoff/quartz_acq.limits.toml"
design = "design.json"

[files]
synth = "build/top/synth/quartz_acq.v"
def = "build/top/final/quartz_acq.def"
gds = "build/top/final/quartz_acq.gds"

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
