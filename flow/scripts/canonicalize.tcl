# ==============================================================================
# canonicalize.tcl : register arrays mapped to flops word by word
# ==============================================================================

# Yosys's memory passes would merge the words of an unpacked array into one
# wide word and rename lane_power[1][0] as lane_power[0][34]. The arrays are
# mapped to flops here, ahead of those passes, so that every word keeps its
# RTL name for the sign-off proof against the RTL.
memory_collect
memory_map
opt_clean
