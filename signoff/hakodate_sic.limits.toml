# ------------------------------------------------------------------------------
# hakodate_sic.limits.toml  Sign-off limits from the specification
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                 # ceiling, twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3                # static drop per rail

[timing]
max_delay_ns = 1.0             # crossings and asynchronous inputs

# ==============================================================================
# Clocks
# ==============================================================================

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ==============================================================================
# Port budgets
# ==============================================================================

[[timing.port]]
name     = "in_*"
modes    = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name      = "out_*"
modes     = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name     = "dl_in*"
modes    = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name      = "dl_out*"
modes     = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# ==============================================================================
# Layers, macro power and goals
# ==============================================================================

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64     = 1.5
macro_mw.fakeram_256x128    = 1.5
macro_mw.fakeregfile_128x64 = 1.5

[[goal]]
figure = "bench_block_cycles"      # forward start to last output word written
max    = 5400

[[goal]]
figure = "bench_latency_cycles"    # input to output at 61.44 MS/s
max    = 12000

[[goal]]
figure = "bench_resolve_blocks"    # longest interval between solves of one bin
max    = 4

# ==============================================================================
# Frozen outline
# ==============================================================================

[[goal]]
figure = "die_area_um2"            # 242.46 x 121.23 um, 54% starting utilization
max    = 29400

[[goal]]
figure = "die_aspect"              # 2:1, long axis west-east
value  = "die_width_um / die_height_um"
min    = 1.99
max    = 2.01
