# -----------------------------------------------------------------------------
# synth.tcl  Slice hierarchy kept through synthesis
# -----------------------------------------------------------------------------
# Slang names each bank's module after its instance, so the banks are found
# by prefix. Kept whole, a bank hands its read data out as one word.
setattr -mod -set keep_hierarchy 1 htc_slice_bank*

# The output stage's late selects, so that ready meets one multiplexer
# ahead of each control register
setattr -mod -set keep_hierarchy 1 htc_slice_ready_select*
