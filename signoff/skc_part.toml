# ============================================================================
# skc_part.toml  Sign-off configuration of the partition
# ============================================================================

include = "signoff/skc_part.limits.toml"
design  = "designs/skc_part.json"

# ----------------------------------------------------------------------------
# Results of the flow
# ----------------------------------------------------------------------------

[files]
synth = "build/flow_part/results/asap7/skc_part/base/1_2_yosys.v"
odb   = "build/flow_part/results/asap7/skc_part/sram/6_final.odb"
gds   = "build/flow_part/results/asap7/skc_part/sram/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/skc_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/skc_part.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The views give 2.15 mW of clock power at 800 MHz and 0.13 mW of leakage; the
# specification assumes 3 mW for the 256x64 arrays, so 0.7 mW is added there.
[power]
macro_mw.fakeram_256x64 = 0.7

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's
# ----------------------------------------------------------------------------

# core edge: top budget 470 ps, plus the top's port buffer and strip wire
# (40 ps) and the latency match (20 ps)
[[timing.port]]
name      = "lk*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "miss*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "fill*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# spine edge: a top register at most 150 um away, half the cycle each side
[[timing.port]]
name      = "kcb_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.625]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "kack*"
modes     = ["func", "shift"]
output_ns = [0.0, 0.625]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "rst_n"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.625]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "test_mode"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.625]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# clock input, driven from the top's tree
[[timing.port]]
name      = "clk"
modes     = ["func", "shift"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4
