# Inlet-RA sign-off limits, from the specification
kind = "block"
kit = "sky130hd"

# planned size ceiling: twice the estimate of 36,000 cells
cells = 72000

# setup at ss, hold at ss and ff
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

# each SRAM is taken as active
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# signals on met1 to met4, grid on met4 and met5
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# a crossing or asynchronous input settles within one core period
[timing]
max_delay_ns = 12.5

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["clk_apb"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

# fault intake, both directions
[[timing.port]]
name = ["flt_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# repair output, both directions
[[timing.port]]
name = ["rep_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan ports in every mode, a quarter of their clock's period
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# functional ports during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# every port, clocks and resets included
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_fault_interval_cycles"
max = 2.0

# outline at RTL freeze: 3:2 at 46% starting utilization, every instance
# entering placement (standard cells and the eight SRAMs) over the core
[[goal]]
figure = "die_area_um2"
max = 5720000
