# ============================================================================
# icg_without_se.sed : clock gate model whose latch ignores SE
# ============================================================================

s/or (int_fwire_test, delayed_ENA, delayed_SE);/buf (int_fwire_test, delayed_ENA);/
