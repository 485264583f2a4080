# ==============================================================================
# canonicalize.tcl : register arrays mapped to flops word by word
# ==============================================================================

# The slang front end reads every unpacked array as a memory. Yosys's memory
# passes would merge the write ports of the words into one wide port and
# rename word 1 as the upper bits of word 0 (lane_power[1][0] becomes
# lane_power[0][34]), so the sign-off proof against the RTL found no partner
# for those flops. Mapping the arrays here, ahead of the memory passes, keeps
# one register per word under its RTL name. The partition has no RAM in RTL.
memory_collect
memory_map
opt_clean
