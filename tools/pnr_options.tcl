# Router options beyond OpenROAD's

# Bound the clock tree's skew, since the builder otherwise spends skew on data paths, and let it copy
# no cell of the clock mux.
set tree_options {-max_skew 30 -no_gate_clones}

# Let a hold repair of the ends that miss keep no slack in hand at the ends that meet hold.
set missed_hold_options {-hold_missed_only}
