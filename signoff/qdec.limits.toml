# ============================================================================
# qdec.limits.toml          specification limits of the decoder block
# ============================================================================

kind = "block"
kit  = "asap7"

# the size check allows 1.5 times this, twice the planned 50,000 cells
cells = 66700

[limits]
ir_drop_pct = 3

# ----------------------------------------------------------------------------
# Clocks, functional mode
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "link_clk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.060]

# ----------------------------------------------------------------------------
# Clocks, scan shift mode
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "link_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.060]

# ----------------------------------------------------------------------------
# Link ports, functional mode
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "ingress_*"
modes     = ["func"]
input_ns  = [0.0, 0.9]
output_ns = [0.0, 0.8]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "egress_*"
modes     = ["func"]
input_ns  = [0.0, 0.9]
output_ns = [0.0, 0.8]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# ----------------------------------------------------------------------------
# Scan ports, shift mode
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# ----------------------------------------------------------------------------
# Macro power for IR drop
# ----------------------------------------------------------------------------

[power.macro_mw]
fakeram_256x128   = 1.5
fakeram7_64x256   = 1.5
fakeregfile_64x64 = 0.8
fakeram_256x64    = 0.8
fakeram7_256x32   = 0.8

# ----------------------------------------------------------------------------
# Metal stack
# ----------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# ----------------------------------------------------------------------------
# Throughput: core cycles between accepted syndrome rounds
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_round_cycles"
max    = 2000

# ----------------------------------------------------------------------------
# Outline, fixed at RTL freeze: near-square die at 46% starting utilization
# ----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 42230
max    = 42250
