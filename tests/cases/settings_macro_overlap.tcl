# ============================================================================
# settings_macro_overlap.tcl : holding-buffer pairs pushed into each other
# ============================================================================

source [file join [file dirname [info script]] .. .. flow settings.tcl]

# Back-to-back pairs then overlap by 4 um, whatever the size of the core
set macro_back_gap   -4.0
