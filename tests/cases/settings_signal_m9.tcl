# ============================================================================
# settings_signal_m9.tcl : signal routing allowed onto the supply layers
# ============================================================================

source [file join [file dirname [info script]] .. .. flow settings.tcl]

# M8 and M9 carry only power
set signal_layers    M2-M9
