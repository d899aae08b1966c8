# mvbf_slice: the specification's limits
kind = "block"
kit  = "asap7"

# ceiling at twice the planned 52,000 instances
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.0

# core clock 875 MHz in func; everything at 100 MHz in shift
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.142857
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name           = "*"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.034]

# sample stream, its neighbour abuts
[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

# pixel stream
[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.57]
output_ns = [0.0, 0.57]

# register port
[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# every other port and mode, drivers and loads
[[timing.port]]
name       = ["*"]
modes      = ["func", "shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

# throughput: one pixel every 10 L cycles
[[goal]]
figure = "cycles_per_pixel_per_element"
value  = "bench_cycles_per_pixel / bench_subarray_length"
max    = 10.0

# outline at RTL freeze: L in a 334.0 x 208.7 um box, 52% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 69720
