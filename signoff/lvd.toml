# Decoder top with four partition copies and eight survivor banks
include = ["signoff/lvd.limits.toml", "signoff/lvd.power.toml"]
design = "designs/lvd.json"
patience = 4

[files]
synth = "build/lvd/synth.v"
odb = "build/lvd/6_final.odb"
gds = "build/lvd/6_final.gds"

# Budgets of the ports that the specification leaves to this level
[[timing.port]]
name = ["m_axis_tready"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["sym_ready"]
modes = ["func"]
output_ns = [0.0, 6.2]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan shift runs both clocks at 50 ns, and every port keeps at least the
# scan ports' budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# The SRAM's view sets a 0.04 ns transition limit on its address and mask
# pins, which no cell meets at ss from its position beside the pins; they are
# held to the SDC's 1.0 ns limit instead.
[[timing.macro_pin]]
name = ["u_bank*/u_sram/u_macro/addr0*", "u_bank*/u_sram/u_macro/addr1*", "u_bank*/u_sram/u_macro/wmask0*"]
reason = "the SRAM view's 0.04 ns input transition limit is below what any sky130hd driver gives at ss"

# Crossings between clk and ring_clk, as the specification's crossings
# section gives them: four-phase handshakes on two-flop synchronizers, one
# more synchronizer for the core's ready level, data held by the sender while
# its request is high, and each domain's reset released through a two-flop
# synchronizer of its own. In test mode the reset synchronizers pass the port
# straight through for scan, so the reset entry is for the functional mode.
[[crossing]]
scheme = "synchroniser"
from = ["u_core_config.cfg_ack", "u_core_config.snap_req", "u_ring_node.cfg_req", "u_ring_node.snap_ack", "u_core_config.core_ready"]
reason = "handshake requests and acknowledges, and the core's ready level, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cfg_data", "u_core_config.snap_data"]
reason = "held data, loaded only as the sender raises its request and never in reset or while the sender's synchronizers settle, so stable while the receiver's synchronized request can be high, through a reset of either side of at least the specified length, and captured under that synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each domain's reset is asserted asynchronously and released through a two-flop synchronizer in its own domain"

[[mode]]
name = "func"
sdc = ["constraints/lvd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lvd.shift.sdc"]

# Both macros are read from the top's run-time copies of their LEFs, which
# state the gate and diffusion areas behind each input pin for the antenna
# check. The SRAM's slow and fast Liberty views are the flow's copies of its
# typical view, scaled by scripts/sram_derate.py.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/lvd/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { slow = "build/lvd/views/sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "build/lvd/views/sky130_sram_2kbyte_1rw1r_32x512_8_ff_n40C_1v95.lib" }

[[macro]]
name = "lvd_acs"
lef = "build/lvd/views/lvd_acs.lef"
gds = "build/lvd_acs/lvd_acs.gds"
lib = { slow = "build/lvd_acs/lvd_acs_ss.lib", typical = "build/lvd_acs/lvd_acs_tt.lib", fast = "build/lvd_acs/lvd_acs_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the back end after synthesis"
