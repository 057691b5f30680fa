# ============================================================================
# settings_macro_overlap.tcl : channels too wide for the south leg
# ============================================================================

source [file join [file dirname [info script]] .. .. flow settings.tcl]

# Both holding buffers then reach past the middle of the leg
set macro_channel    30.0
