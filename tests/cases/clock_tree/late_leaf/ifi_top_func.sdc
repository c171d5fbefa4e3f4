# ============================================================================
# ifi_top_func.sdc    Clock of the top stand-in
# ============================================================================
create_clock -name fclk -period 1204.7 [get_pins u_pll/clk_out]
set_input_delay 480 -clock fclk [get_ports data_in]
set_output_delay 480 -clock fclk [get_ports {data_out slice_out bank_out}]
