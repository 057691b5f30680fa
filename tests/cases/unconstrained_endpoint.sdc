# ============================================================================
# unconstrained_endpoint.sdc : mission constraints with one output left open
# ============================================================================

source [file join [file dirname [info script]] .. .. constraints vls_func.sdc]

# The response valid loses its budget, so its register has no check
unset_output_delay -clock clk [get_ports fe_rsp_valid]
