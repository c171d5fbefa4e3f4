# ============================================================================
# layout_hooks.tcl    Router settings of its own for the layout stages
# ============================================================================

# Estimates of the wires are taken from the platform's extraction rules, so
# that repair before routing sees the delays that extraction gives after it
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
