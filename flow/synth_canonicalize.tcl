# ==============================================================================
# synth_canonicalize.tcl : register arrays to flops before the memory passes
# ==============================================================================

memory_map
opt_clean
