# ============================================================================
# unmatched_name.sdc : mission constraints with a port that does not exist
# ============================================================================

source [file join [file dirname [info script]] .. .. constraints vls_func.sdc]

# A misspelt bus name, which the flow must refuse
set_output_delay {*}$outside -max 100 [get_ports fe_rsp_datum*]
