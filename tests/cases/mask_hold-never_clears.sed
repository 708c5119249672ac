# Deliberate test bug: a CONTROL write can set MASK_HOLD but never clear it
s/^        mask_hold_q <= apb_pwdata\[16\];$/        mask_hold_q <= mask_hold_q | apb_pwdata[16];/
