# ============================================================================
# config.mk : platform settings of the planted case, no macro named
# ============================================================================
export PLATFORM = asap7
