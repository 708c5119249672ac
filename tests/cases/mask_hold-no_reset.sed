# Deliberate test bug: presetn leaves MASK_HOLD as it was
/^      mask_hold_q <= 1'b0;$/d
