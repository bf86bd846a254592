# SMALL ARRAYS
# Unpacked arrays become registers here, one word at a time. Left to the synthesis script, an
# array read whole is widened first (out_valid, 4 x 16, became 2 x 32), so the registers carry
# the indices of other RTL bits and the RTL comparison at sign-off pairs the wrong ones.
yosys proc
opt_clean
memory_collect
memory_map
opt_clean

# RESET COPIES
# The release's reset registers are equal by design, one per unit; synthesis would merge them.
setattr -set keep 1 reasm_release/w:*reset_*_n %ci1 reasm_release/t:\$dff %i
