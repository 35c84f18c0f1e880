# Decoder top with four partition copies and eight survivor banks
include = "signoff/lvd.limits.toml"
design = "designs/lvd.json"
patience = 4

[files]
synth = "build/lvd/1_synth.v"
odb = "build/lvd/6_final.odb"
gds = "build/lvd/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lvd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lvd.shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "lvd_acs"
lef = "build/lvd_acs/lvd_acs.lef"
gds = "build/lvd_acs/6_final.gds"
lib = { slow = "build/lvd_acs/lvd_acs_ss.lib", typical = "build/lvd_acs/lvd_acs_tt.lib", fast = "build/lvd_acs/lvd_acs_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the back end after synthesis"
