# ============================================================================
# link_slice_bypass.sdc   Link slice constraints, PLL bypass mode
# ============================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
create_clock -name refclk -period 6400 [get_ports clk]
set_clock_uncertainty -setup 36 [get_clocks refclk]
set_clock_uncertainty -hold 8 [get_clocks refclk]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memory views are characterized at the typical corner only, so they carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]

# ---------------------------------------------------------------------------
# Test inputs
# ---------------------------------------------------------------------------
# Scan shift is off in PLL bypass
set_case_analysis 0 [get_ports scan_enable]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Delays count from the mean clock arrival at the slice's registers. Every
# port is registered inside the slice, and the top carries only wires of
# one cycle between such registers. Of the 1204.7 ps fclk period less 36 ps of
# uncertainty, each partition keeps 318.7 ps and the top 531.3 ps, so the
# outside takes 850 ps. Other modes keep the same times.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival refclk]

# PCS RX and TX: the top's 480 ps PCS budget plus 60 ps of south-channel wire
set pcs_inputs  [get_ports {rx_ctrl*}]
set pcs_outputs [get_ports {tx_ctrl* tx_data* tx_valid tx_sop}]
set_input_delay  {*}$outside -max 540 $pcs_inputs
set_input_delay  {*}$outside -min 0   $pcs_inputs
set_output_delay {*}$outside -max 540 $pcs_outputs
set_output_delay {*}$outside -min 0   $pcs_outputs

# TM cell bus from the top's station register
set cell_inputs  [get_ports {cell_data* cell_tag* cell_valid}]
set cell_outputs [get_ports {cell_ready}]
set_input_delay  {*}$outside -max 850 $cell_inputs
set_input_delay  {*}$outside -min 0   $cell_inputs
set_output_delay {*}$outside -max 850 $cell_outputs
set_output_delay {*}$outside -min 0   $cell_outputs

# Request and grant routers, epoch and event counters
set router_inputs  [get_ports {req_valid req_voq* req_depth* accept_enable void_valid void_slot* epoch}]
set router_outputs [get_ports {req_release* acc_valid acc_voq* acc_tag* ev_sent ev_late ev_discard}]
set_input_delay  {*}$outside -max 850 $router_inputs
set_input_delay  {*}$outside -min 0   $router_inputs
set_output_delay {*}$outside -max 850 $router_outputs
set_output_delay {*}$outside -min 0   $router_outputs

# Synchronous reset: 500 ps outside leaves the slice's fan-out tree 669 ps
set_input_delay  {*}$outside -max 500 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# Scan ports, timed in this mode as ordinary registered ports
set_input_delay  {*}$outside -max 850 [get_ports {scan_in* scan_enable}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in* scan_enable}]
set_output_delay {*}$outside -max 850 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out*}]
