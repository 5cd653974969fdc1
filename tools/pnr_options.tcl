# Options of the router's own that OpenROAD's repair commands do not take

# Hold repair mends only the ends under the margin and leaves the rest as they are.
set ::hold_missed_args {-hold_missed_only}

# Setup repair after the tree and in the ECO touches as few cells as it can.
set ::setup_few_cells_args {-few_cells}
