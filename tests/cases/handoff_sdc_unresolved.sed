# ============================================================================
# handoff_sdc_unresolved.sed : core clock period left as a variable
# ============================================================================

s/^create_clock -name clk -period [0-9.]* /create_clock -name clk -period $clk_period /
