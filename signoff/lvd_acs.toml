# List ACS partition, hardened once and placed four times
include = "signoff/lvd_acs.limits.toml"
design = "designs/lvd_acs.json"

[files]
synth = "build/lvd_acs/1_synth.v"
odb = "build/lvd_acs/6_final.odb"
gds = "build/lvd_acs/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lvd_acs.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lvd_acs.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the back end after synthesis"
