# ============================================================================
# ifi_top_bypass.sdc    Top-level constraints, PLL bypass mode
# ============================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# The PLL keeps running behind the switch, whose PLL-side flops it clocks
create_clock -name fclk -period 1204.7 [get_pins u_pll/clk_out]
create_clock -name refclk -period 6400 [get_ports refclk]
# The core clock leaves on fclk_out for the chip spine
create_generated_clock -name fclk_out -source [get_ports refclk] -divide_by 1 [get_ports fclk_out]
set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ---------------------------------------------------------------------------
# Mode selection
# ---------------------------------------------------------------------------
# scan_mode low keeps scan_clk off both clock muxes
set_case_analysis 0 [get_ports scan_mode]
# Scan shift is off
set_case_analysis 0 [get_ports scan_enable]
# The clock switch's output gate selects the refclk leg and closes the PLL leg
set_case_analysis 1 [get_pins u_clock_switch.u_combine/A2]
set_case_analysis 0 [get_pins u_clock_switch.u_combine/B2]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4  [get_ports {pcs*_tx_* scan_out*}]
set_load 10 [get_ports {tm*_cell_ready tm_enq_ready tm_deq_* ahb_* fclk_out} -filter "direction == output"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Delays count from the mean arrival of refclk at the top's registers, since
# the PCS and the traffic manager are clocked from the spine at the same
# insertion delay
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival refclk]

# PCS RX and TX
set pcs_inputs  [get_ports {pcs*_rx_ctrl*}]
set pcs_outputs [get_ports {pcs*_tx_*}]
set_input_delay  {*}$outside -max 480 $pcs_inputs
set_input_delay  {*}$outside -min 0   $pcs_inputs
set_output_delay {*}$outside -max 480 $pcs_outputs
set_output_delay {*}$outside -min 0   $pcs_outputs

# Traffic manager cells, enqueue and dequeue
set tm_inputs  [get_ports {tm*_cell_data* tm*_cell_tag* tm*_cell_valid tm_enq_voq* tm_enq_valid tm_deq_ready}]
set tm_outputs [get_ports {tm*_cell_ready tm_enq_ready tm_deq_voq* tm_deq_plane* tm_deq_tag* tm_deq_valid}]
set_input_delay  {*}$outside -max 600 $tm_inputs
set_input_delay  {*}$outside -min 0   $tm_inputs
set_output_delay {*}$outside -max 600 $tm_outputs
set_output_delay {*}$outside -min 0   $tm_outputs

# AHB-Lite
set ahb_inputs  [get_ports {ahb_*} -filter "direction == input"]
set ahb_outputs [get_ports {ahb_*} -filter "direction == output"]
set_input_delay  {*}$outside -max 600 $ahb_inputs
set_input_delay  {*}$outside -min 0   $ahb_inputs
set_output_delay {*}$outside -max 600 $ahb_outputs
set_output_delay {*}$outside -min 0   $ahb_outputs

# Scan ports carry no data in this mode, but the chains' ends are real paths
set_input_delay  {*}$outside -max 400 [get_ports {scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in*}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out*}]

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------
# fclk and refclk are asynchronous. Every crossing is a synchronizer or a toggle
# handshake with held data, so its delay is bounded to one fclk period and
# its hold is not timed.
set_max_delay 1204.7 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks refclk]
set_max_delay 1204.7 -ignore_clock_latency -from [get_clocks refclk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks refclk]
set_false_path -hold -from [get_clocks refclk] -to [get_clocks fclk]

# ---------------------------------------------------------------------------
# Asynchronous inputs
# ---------------------------------------------------------------------------
# Neither reset reaches a port, since the ports close from flags on the
# core clock. Each path ends at a synchronizer's first stage or at the
# asynchronous clear of u_ref_catch and u_por_reset.
set_max_delay 1204.7 -ignore_clock_latency -from [get_ports {rst_n ref_rst_n}]
set_false_path -hold -from [get_ports {rst_n ref_rst_n}]

# PLL lock rises and falls with no relation to either clock
set_max_delay 1204.7 -ignore_clock_latency -from [get_pins u_pll/lock]
set_false_path -hold -through [get_pins u_pll/lock]
