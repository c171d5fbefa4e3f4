# ============================================================================
# counter_bank_shift.sdc  Counter bank constraints, scan shift mode
# ============================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 36 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memory views are characterized at the typical corner only, so they carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64}]

# ---------------------------------------------------------------------------
# Test inputs
# ---------------------------------------------------------------------------
# Scan shift: every chain shifts on scan_clk
set_case_analysis 1 [get_ports scan_enable]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Delays count from the mean clock arrival at the bank's registers. Every
# port is registered inside the bank, and the top carries only wires of
# one cycle between such registers. Of the 1204.7 ps fclk period less 36 ps of
# uncertainty, each partition keeps 318.7 ps and the top 531.3 ps, so the
# outside takes 850 ps. Other modes keep the same times.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Enqueue from the top's VOQ range check
set enqueue_inputs  [get_ports {enq_valid enq_voq*}]
set enqueue_outputs [get_ports {enq_ready clear_busy}]
set_input_delay  {*}$outside -max 850 $enqueue_inputs
set_input_delay  {*}$outside -min 0   $enqueue_inputs
set_output_delay {*}$outside -max 850 $enqueue_outputs
set_output_delay {*}$outside -min 0   $enqueue_outputs

# Grant router and its results
set grant_inputs  [get_ports {grant_valid grant_voq* grant_plane* grant_tag*}]
set grant_outputs [get_ports {grant_done_*}]
set_input_delay  {*}$outside -max 850 $grant_inputs
set_input_delay  {*}$outside -min 0   $grant_inputs
set_output_delay {*}$outside -max 850 $grant_outputs
set_output_delay {*}$outside -min 0   $grant_outputs

# Request picks to the request router
set request_inputs  [get_ports {req_ready sched_enable outstanding_limit*}]
set request_outputs [get_ports {req_valid* req0_* req1_*}]
set_input_delay  {*}$outside -max 850 $request_inputs
set_input_delay  {*}$outside -min 0   $request_inputs
set_output_delay {*}$outside -max 850 $request_outputs
set_output_delay {*}$outside -min 0   $request_outputs

# Counter read port for the AHB registers
set counter_inputs  [get_ports {cnt_rd_valid cnt_rd_voq*}]
set counter_outputs [get_ports {cnt_rd_done cnt_rd_queued* cnt_rd_requested*}]
set_input_delay  {*}$outside -max 850 $counter_inputs
set_input_delay  {*}$outside -min 0   $counter_inputs
set_output_delay {*}$outside -max 850 $counter_outputs
set_output_delay {*}$outside -min 0   $counter_outputs

# Synchronous reset: 500 ps outside leaves the bank's fan-out tree 669 ps
set_input_delay  {*}$outside -max 500 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# Scan chains: the tester's 2000 ps plus 1000 ps of top-level wire to the west edge
set_input_delay  {*}$outside -max 3000 [get_ports {scan_in* scan_enable}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in* scan_enable}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out*}]
