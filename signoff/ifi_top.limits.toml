# Ingress fabric interface subsystem, top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 22000                      # twice the top's own planned 11,000

[limits]
ir_drop_pct = 1.6                  # top share of 2% per rail; each partition holds 0.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fabric_pll = 3.5                   # 5 mA from VDDA_PLL at 0.7 V

[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 1.2047
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "refclk"
modes = ["func", "bypass"]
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

[[timing.port]]
name = "pcs*"
modes = ["func", "bypass"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "tm*"
modes = ["func", "bypass"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ahb_*"
modes = ["func", "bypass"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_cycles_per_cell"
max = 4.0

[[goal]]
figure = "bench_grant_to_eligibility_cycles"   # grant at a slice's RX port to updated eligibility in the bank, no contention
max = 11

[[goal]]
figure = "die_area_um2"                   # partitions at their utilization, channels of 12 um at most
max = 116600
