# Indigobird-SKC partition: limits from the block specification
kind = "block"
kit  = "asap7"

# planned 22,000 cells a copy; the ceiling is twice that
cells = 44000

[limits]
# 3% static drop shared between levels: 1.0% inside a copy, 2.0% at the top
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
# power and drop are judged at the specification's corner
corner = "SS"

# core clock, functional
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.035]

# core clock port, scan shift
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# outline at RTL freeze: 54% utilization of standard cells, taps and macros
# (6,607 um2 at freeze) over the core, plus the core margin
[[goal]]
figure = "die_area_um2"
max    = 12500
