# -----------------------------------------------------------------------------
# synth.tcl  Slice hierarchy kept through synthesis
# -----------------------------------------------------------------------------
# Slang names each bank's module after its instance, so the banks are found
# by prefix. Kept whole, a bank hands its read data out as one word.
setattr -mod -set keep_hierarchy 1 htc_slice_bank*

# The output stage's late selects, so that ready meets one multiplexer
# ahead of each control register and the data word's load
setattr -mod -set keep_hierarchy 1 htc_slice_ready_select*
setattr -mod -set keep_hierarchy 1 htc_slice_load_select*

# Register arrays
# The read queues' entry arrays are mapped to flops here, one word for each
# entry, as the RTL reads. Left to the synthesis script, memory_dff took the
# read pointer into the read port, and memory_map gave that port its own
# unnamed copy of the pointer, which the rtl check of the placed slice
# could not pair with the RTL.
memory_collect
memory_map
