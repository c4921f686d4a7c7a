# CZT event reconstructor sign-off
include = "signoff/czt_recon.limits.toml"
design = "design.json"

[vars]
rev = "a0"
layout = "build/layout"
synthesis = "build/synth"
stage = "6_eco"

[files]
synth = "$synthesis/czt_recon.v"
def = "$layout/$stage.def"
gds = "$layout/czt_recon.gds"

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
reason = "the core's synchronized reset crosses into pclk as data, through a two-flop synchronizer that no reset clears, so that the bridge refuses accesses while the core is in reset"

# resets: the raw pins reach only their reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
to = ["u_core_reset.sync_stage1", "u_core_reset.sync_stage2", "u_apb_reset.sync_stage1", "u_apb_reset.sync_stage2"]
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

# Feed points at the strap ends that the chip's grid can reach: met5 at the east edge, met4 at the
# north and south. The west edge abuts the digitizer interface, so no feed point lies there. The
# lists are copied from the output of 'make power_sources', and move with the outline.
[power]
mode = "func"
sources.VPWR = [["met5", 2885.96, 2118.03], ["met5", 2885.96, 1992.23], ["met5", 2885.96, 1866.43], ["met5", 2885.96, 1740.63], ["met5", 2885.96, 1614.83], ["met5", 2885.96, 1489.03], ["met5", 2885.96, 1363.23], ["met5", 2885.96, 1237.43], ["met5", 2885.96, 1111.63], ["met5", 2885.96, 985.83], ["met5", 2885.96, 860.03], ["met5", 2885.96, 734.23], ["met5", 2885.96, 608.43], ["met5", 2885.96, 482.63], ["met5", 2885.96, 356.83], ["met5", 2885.96, 231.03], ["met5", 2885.96, 105.23], ["met4", 2848.71, 1.00], ["met4", 2848.71, 2226.68], ["met4", 2045.55, 1.00], ["met4", 2045.55, 2226.68], ["met4", 1182.36, 1.00], ["met4", 1182.36, 2226.68], ["met4", 582.29, 1.00], ["met4", 582.29, 2226.68], ["met4", 42.25, 1.00], ["met4", 42.25, 2226.68]]
sources.VGND = [["met5", 2885.96, 2180.93], ["met5", 2885.96, 2055.13], ["met5", 2885.96, 1929.33], ["met5", 2885.96, 1803.53], ["met5", 2885.96, 1677.73], ["met5", 2885.96, 1551.93], ["met5", 2885.96, 1426.13], ["met5", 2885.96, 1300.33], ["met5", 2885.96, 1174.53], ["met5", 2885.96, 1048.73], ["met5", 2885.96, 922.93], ["met5", 2885.96, 797.13], ["met5", 2885.96, 671.33], ["met5", 2885.96, 545.53], ["met5", 2885.96, 419.73], ["met5", 2885.96, 293.93], ["met5", 2885.96, 168.13], ["met5", 2885.96, 42.33], ["met4", 2843.51, 1.00], ["met4", 2843.51, 2226.68], ["met4", 2040.35, 1.00], ["met4", 2040.35, 2226.68], ["met4", 1177.16, 1.00], ["met4", 1177.16, 2226.68], ["met4", 577.09, 1.00], ["met4", 577.09, 2226.68], ["met4", 37.05, 1.00], ["met4", 37.05, 2226.68]]

# coverage
[[coverage.exclude]]
module = "czt_lane"
text = ["default: cfg_rdata <= '0;"]
reason = "the register file decodes only targets 0 to 2 (gain and offset, depth table, gain map), so target 3 never reaches a lane"
