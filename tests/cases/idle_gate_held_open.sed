# ============================================================================
# idle_gate_held_open.sed : unit clock gate with SE tied high
# ============================================================================

/vls_clock_gate u_gate_unit (/,/);/s/\.test_enable (scan_en)/.test_enable (1'b1)/
