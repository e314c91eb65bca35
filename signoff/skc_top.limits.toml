# Indigobird-SKC top level: limits from the block specification
kind = "block"
kit  = "asap7"

# planned 12,000 cells of the top's own; the ceiling is twice that
cells = 24000

[limits]
# 3% static drop shared between levels: 2.0% at the top, 1.0% inside a copy
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
# power and drop are judged at the specification's corner
corner = "SS"

# core clock, functional
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.035]

# AHB fabric clock, functional, asynchronous to clk
[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.075]

# both clock ports, scan shift
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "hclk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.075]

# core ports: lookup, miss, fill and key set of every core
[[timing.port]]
name      = "core*"
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

# key-commit port
[[timing.port]]
name      = "kc_*"
modes     = ["func"]
input_ns  = [0.0, 0.68]
output_ns = [0.0, 0.68]

# AHB-Lite slave
[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

# peak lookup rate: two a cycle in each copy
[[goal]]
figure = "bench_lookups_per_kcycle"
min    = 2000

# lookup latency without a bank conflict
[[goal]]
figure = "bench_lookup_latency_cycles"
max    = 5

# key-change loop: grant to next grant without contention
[[goal]]
figure = "bench_keyset_interval_cycles"
max    = 8

# outline at RTL freeze: eight copies at their 54% outline in two rows, with
# the spine, channels, edge strips and west end of the floorplan
[[goal]]
figure = "die_area_um2"
max    = 118000
