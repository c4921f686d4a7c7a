# CZT event reconstructor sign-off
include = "signoff/czt_recon.limits.toml"
design = "design.json"

[vars]
rev = "a0"

[files]
synth = "build/synth/czt_recon.v"
def = "build/layout/5_route.def"
gds = "build/layout/czt_recon.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs, with run-time LEF copies that state the antenna gate area of each input
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views limit these pins to 0.04 ns, which no cell meets, so they are held to the SDC's 1.5 ns"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_regfile.acknowledge"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_addr", "u_bridge.request_write", "u_bridge.request_wdata", "u_regfile.response_rdata", "u_regfile.response_error"]
reason = "address, direction and write data, and read data and error on the way back, stay stable while the handshake is open and are read only after the synchronized request or acknowledge"

# interrupt
[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.irq_core"]
reason = "the interrupt is formed in clk and synchronized into pclk before it leaves the block"

# core reset state
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.sync_stage2"]
reason = "the core's reset state is synchronized into pclk, so that the bridge answers at once while the core is in reset"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset asserts at once and is released through a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the reset pins straight to the registers, and both resets stay released while the chains shift"

# ports that the specification fixes
[[allow]]
what = "constant_output"
names = ["out_data[12]", "out_data[13]", "out_data[14]", "out_data[15]", "out_data[60]"]
reason = "reserved bits of the interaction word, which read 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset of the APB address is ignored"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan flop and stitches the chains after placement"

# Feed points at the strap ends on the block edges: met5 at the west and east, met4 at the north
# and south. The single west-edge point of each net below is a placeholder until the list of
# every strap end is taken from the floorplan.
[power]
sources.VPWR = [["met5", 1.00, 2495.43]]
sources.VGND = [["met5", 1.00, 2432.53]]

# coverage
[[coverage.exclude]]
module = "czt_lane"
text = ["default: cfg_rdata <= '0;"]
reason = "the register file decodes only targets 0 to 2 (gain and offset, depth table, gain map), so target 3 never reaches a lane"
