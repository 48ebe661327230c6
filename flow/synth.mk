# ==============================================================================
# synth.mk : synthesis settings
# ==============================================================================

# The stock adder map (FAx1, HAxp5) is slow at this period, so adders are
# left to ABC
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_CLOCK_PERIOD_IN_PS  = 941

# Units keep their own modules, so every cell carries its unit's name
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The NCO sine table (512 x 15) is a constant table that maps to logic,
# above the stock limit meant for inferred RAMs
export SYNTH_MEMORY_MAX_BITS   = 8192

# Register arrays are mapped to flops as soon as they are read, one RTL
# word to a flop name. Left to the memory passes, the ports of the engine's
# vectors were merged and their words widened four times, so the flops came
# out named by wide word (u_rls.u_vectors.g_i[1][41] for a 32-bit vector)
# and the RTL check paired the wrong registers (run 007).
export SYNTH_CANONICALIZE_TCL  = flow/synth_canonicalize.tcl
