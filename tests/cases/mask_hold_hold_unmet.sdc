# Deliberate test constraint: a hold bound that no delay cell can meet
set_min_delay 5000 -to [get_pins u_apb.mask_hold_q/D]
