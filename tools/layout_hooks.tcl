# ============================================================================
# layout_hooks.tcl    Router settings of its own for the layout stages
# ============================================================================

# Estimates of the wires are taken from the platform's extraction rules, so
# that repair before routing sees the delays that extraction gives after it
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules

# No cures against crosstalk. The router buffers nets into and over the
# partitions for sharper edges, which no limit asks for: 5,693 buffers at the
# top's global route on release layouts T19, where five pins broke a limit.
# Drivers are sized for their wires instead.
set_signoff_parts -noise_cures 0
