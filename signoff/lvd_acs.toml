# List ACS partition, hardened once and placed four times
include = "signoff/lvd_acs.limits.toml"
design = "designs/lvd_acs.json"

[files]
synth = "build/lvd_acs/1_synth.v"
odb = "build/lvd_acs/6_final.odb"
gds = "build/lvd_acs/lvd_acs.gds"

# Port budgets of the recursion crossing, the same in all four placements
[[timing.port]]
name = "*"
input_ns = [0.0, 6.0]
output_ns = [0.0, 10.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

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

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer or bank select to hold in test, and keeps the port so that every level shares the test interface"

# Partition bench at its own ports: step timing, reset clear, start values, merge results
[[extra_bench]]
top = "lvd_acs_tb"
files = ["tb/lvd_acs_tb.sv"]
plusargs = ["+seed=1"]

# The partition is tested in place by the top's bench, whose RTL holds the banks.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
