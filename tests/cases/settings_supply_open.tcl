# ============================================================================
# settings_supply_open.tcl : ground pins named as no cell names them
# ============================================================================

source [file join [file dirname [info script]] .. .. flow settings.tcl]

# No cell's ground pin then joins VSS
set ground_pin       GND
