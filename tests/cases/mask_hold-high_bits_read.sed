# Deliberate test bug: CONTROL bits 31 to 17 read back MASK_HOLD
s/^      read_data\[16\] = mask_hold_q;$/      read_data[31:16] = {16{mask_hold_q}};/
