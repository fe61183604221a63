# -----------------------------------------------------------------------------
# synth.tcl  Slice parameters, kept drivers and register arrays
# -----------------------------------------------------------------------------
# Slang copies the slice's parameter, its local parameters (DEPARTURE_SPLIT)
# and the index of a loop in one of its functions (b, and c in the slice's
# RTL of c025c1c) onto each black-box instance; the netlist reader of
# OpenROAD then rejects the instances. The slices are built with their
# defaults.
setparam -unset BANKS -unset DEPARTURE_SPLIT -unset b -unset c t:htc_slice

# The cell that drives a kept net is kept too. The attribute on the net
# alone does not stop opt_merge, which joined the RTL's copies of a flop
# (for example r2_pick_w, r2_pick_r and r2_pick_tail) into one.
setattr -set keep 1 w:* a:keep %i %ci1 c:* %i

# Register arrays
# The top's unpacked arrays (defer flags, FIFO entries, in-flight tables) are
# mapped to flops here, one word for each element, as the RTL reads. Left to
# the synthesis script, memory_share and opt_mem_widen first pack them into
# wide words: u_ring.defer_older became two words of 32 bits, so the flop
# named defer_older[1][3] held a bit of another element, and the
# register-by-register comparison with the RTL paired it wrongly.
memory_collect
memory_map
