# Sign-off of the channel partition
include = "signoff/age_channel.limits.toml"
design = "designs/age_channel.json"

[files]
synth = "build/age_channel/1_synth.v"
odb = "build/age_channel/6_final.odb"
gds = "build/age_channel/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/age_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/age_channel.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis by our own odb script"

[power]
workload = "test=workload"
