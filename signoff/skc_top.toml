# ============================================================================
# skc_top.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/skc_top.limits.toml"
design  = "designs/skc_top.json"
patience = 4

# ----------------------------------------------------------------------------
# Results of the flow
# ----------------------------------------------------------------------------

# The routed top after its two timing ECOs (make top-eco, then make
# top-eco2 on the first one's routed result), which repair the last setup
# and hold misses on the extracted parasitics and reroute only the nets
# they changed.
[files]
synth = "build/flow_top/results/asap7/skc_top/base/1_2_yosys.v"
odb   = "build/flow_top/results/asap7/skc_top/eco2/6_final.odb"
gds   = "build/flow_top/results/asap7/skc_top/eco2/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/skc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/skc_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "skc_part"
lef  = "build/flow_part/results/asap7/skc_part/sram/skc_part.lef"
gds  = "build/flow_part/results/asap7/skc_part/sram/6_final.gds"
lib  = { slow = "build/flow_part/views/skc_part_SS.lib", typical = "build/flow_part/views/skc_part_TT.lib", fast = "build/flow_part/views/skc_part_FF.lib" }

# ----------------------------------------------------------------------------
# Inputs that the design does not read
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_burst", "ahb_prot", "ahb_trans[0]"]
reason = "an AHB-Lite register slave needs neither burst nor protection information, and HTRANS[1] alone tells a transfer from IDLE and BUSY"

[[allow]]
what   = "unread_input"
names  = ["ahb_wdata[1]", "ahb_wdata[2]", "ahb_wdata[3]", "ahb_wdata[4]", "ahb_wdata[5]", "ahb_wdata[6]", "ahb_wdata[7]", "ahb_wdata[8]", "ahb_wdata[9]", "ahb_wdata[10]", "ahb_wdata[11]", "ahb_wdata[12]", "ahb_wdata[13]", "ahb_wdata[14]", "ahb_wdata[15]", "ahb_wdata[16]", "ahb_wdata[17]", "ahb_wdata[18]", "ahb_wdata[19]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "the only writable register bit is CTRL.HOLD (bit 0), and every other register is read-only in revision A"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hrst_n"]
modes  = ["func"]
reason = "asynchronous resets, released through the two-flop reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_cdc.acked", "u_ahb_cdc.armed", "u_ahb_if.request"]
reason = "four-phase request and acknowledge of the AHB bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_if.request_address", "u_ahb_if.request_write", "u_ahb_if.request_write_bit"]
to     = ["u_ahb_cdc.address", "u_ahb_cdc.write", "u_ahb_cdc.write_bit"]
reason = "held in hclk while the request is up, and taken in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_cdc.response_data"]
to     = ["u_ahb_if.ahb_rdata"]
reason = "held in clk while the acknowledge is up, and taken in hclk only after the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The SRAMs lie inside the copies, whose own runs add their 0.7 mW each, so
# the top names no macro power.
#
# The supply enters at the bumps that the plan places on M9 (Indigobird-SKC
# Block Specification, section 9 Power Grid): a bump every 50 um for
# each net, the nets 25 um apart along x, each bump feeding the nearest M9
# strap of its net. The two lists below are generated by
# flow/skc_top/bumps.tcl from T6's floorplan (build/flow_top/floorplan/
# bumps.tcl) and copied here unchanged; a floorplan that moves the M9 straps
# needs them written again.

[power]
sources.VDD = [["M9", 14.500, 30.570], ["M9", 14.500, 80.570], ["M9", 14.500, 130.570], ["M9", 14.500, 180.570], ["M9", 63.100, 30.570], ["M9", 63.100, 80.570], ["M9", 63.100, 130.570], ["M9", 63.100, 180.570], ["M9", 117.100, 30.570], ["M9", 117.100, 80.570], ["M9", 117.100, 130.570], ["M9", 117.100, 180.570], ["M9", 165.700, 30.570], ["M9", 165.700, 80.570], ["M9", 165.700, 130.570], ["M9", 165.700, 180.570], ["M9", 214.300, 30.570], ["M9", 214.300, 80.570], ["M9", 214.300, 130.570], ["M9", 214.300, 180.570], ["M9", 262.900, 30.570], ["M9", 262.900, 80.570], ["M9", 262.900, 130.570], ["M9", 262.900, 180.570], ["M9", 316.900, 30.570], ["M9", 316.900, 80.570], ["M9", 316.900, 130.570], ["M9", 316.900, 180.570], ["M9", 365.500, 30.570], ["M9", 365.500, 80.570], ["M9", 365.500, 130.570], ["M9", 365.500, 180.570], ["M9", 414.100, 30.570], ["M9", 414.100, 80.570], ["M9", 414.100, 130.570], ["M9", 414.100, 180.570], ["M9", 462.700, 30.570], ["M9", 462.700, 80.570], ["M9", 462.700, 130.570], ["M9", 462.700, 180.570], ["M9", 516.700, 30.570], ["M9", 516.700, 80.570], ["M9", 516.700, 130.570], ["M9", 516.700, 180.570]]
sources.VSS = [["M9", 38.800, 30.570], ["M9", 38.800, 80.570], ["M9", 38.800, 130.570], ["M9", 38.800, 180.570], ["M9", 87.400, 30.570], ["M9", 87.400, 80.570], ["M9", 87.400, 130.570], ["M9", 87.400, 180.570], ["M9", 141.400, 30.570], ["M9", 141.400, 80.570], ["M9", 141.400, 130.570], ["M9", 141.400, 180.570], ["M9", 190.000, 30.570], ["M9", 190.000, 80.570], ["M9", 190.000, 130.570], ["M9", 190.000, 180.570], ["M9", 238.600, 30.570], ["M9", 238.600, 80.570], ["M9", 238.600, 130.570], ["M9", 238.600, 180.570], ["M9", 287.200, 30.570], ["M9", 287.200, 80.570], ["M9", 287.200, 130.570], ["M9", 287.200, 180.570], ["M9", 341.200, 30.570], ["M9", 341.200, 80.570], ["M9", 341.200, 130.570], ["M9", 341.200, 180.570], ["M9", 389.800, 30.570], ["M9", 389.800, 80.570], ["M9", 389.800, 130.570], ["M9", 389.800, 180.570], ["M9", 438.400, 30.570], ["M9", 438.400, 80.570], ["M9", 438.400, 130.570], ["M9", 438.400, 180.570], ["M9", 492.400, 30.570], ["M9", 492.400, 80.570], ["M9", 492.400, 130.570], ["M9", 492.400, 180.570], ["M9", 541.000, 30.570], ["M9", 541.000, 80.570], ["M9", 541.000, 130.570], ["M9", 541.000, 180.570]]

# ----------------------------------------------------------------------------
# Port drivers, loads and the budgets of shift mode
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
modes   = ["func", "shift"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the functional budgets hold in shift mode too
[[timing.port]]
name      = "core*"
modes     = ["shift"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name      = "kc_*"
modes     = ["shift"]
input_ns  = [0.0, 0.68]
output_ns = [0.0, 0.68]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

# scan ports reach the copies' chains across half the die, so the tester's
# side gets 250 ps and the copies keep their 625 ps
[[timing.port]]
name      = "scan_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]
