# Clock leaf buffers of the lane swapped for the kit's weakest buffer
s/^\( *\)BUFx[0-9]*f\{0,1\}_ASAP7_75t_[LRS]\( clkbuf_leaf_\)/\1HB1xp67_ASAP7_75t_L\2/
