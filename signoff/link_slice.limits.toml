# Link slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000                      # twice the planned 19,000

[limits]
ir_drop_pct = 0.4                  # partition share of 2% per rail; the top holds 1.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram7_64x28 = 0.8

[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 1.2047
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "refclk"
modes = ["bypass"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.036]

[[goal]]
figure = "bench_cycles_per_cell"
max = 4.0

[[goal]]
figure = "bench_accept_latency_cycles"    # grant at the RX port to its accept at the TX port
max = 9

[[goal]]
figure = "die_area_um2"                   # outline at 52% utilization (cells, taps and macros over the core)
max = 18700
