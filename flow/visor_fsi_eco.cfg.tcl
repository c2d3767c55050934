# Top reset value ECO settings

# Registers whose synchronous reset value changes: name, width, reset value in the routed database, new value
set reset_changes {
  u_cfg_parser.thresh 16 6144 10368
}

# Register that drives the synchronous line reset, and the gates that add it to a flop's next state
set reset_register {line_rst$_DFF_PN1_}
set set_master OR2x2_ASAP7_75t_R
set clear_master AND2x2_ASAP7_75t_R

# Fill is taken out only this far around each new gate, so that the legalizer finds its sites next to the
# flop and every other cell keeps its place.
set clear_window {2.16 0.54}
