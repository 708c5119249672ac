# Deliberate test constraint: MASK_HOLD's next state must arrive late
set_min_delay 120 -to [get_pins u_apb.mask_hold_q/D]
