include = "signoff/acq_channel.limits.toml"
design = "designs/acq_channel.json"

[files]
synth = "build/channel/synth/acq_channel.v"
def = "build/channel/final/acq_channel.def"
gds = "build/channel/final/acq_channel.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_channel_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
