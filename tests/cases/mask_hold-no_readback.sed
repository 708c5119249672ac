# Deliberate test bug: CONTROL reads MASK_HOLD as 0
/^      read_data\[16\] = mask_hold_q;$/d
