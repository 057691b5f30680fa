# ============================================================================
# mbist_renamed_macro.sed : renames the macro that the fault run selects
# ============================================================================

s/\\u_hold_a\.u_bank_2\.u_macro /\\u_hold_a.u_bank_2.u_array /
