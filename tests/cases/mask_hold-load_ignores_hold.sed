# Deliberate test bug: the shadow masks load at every update, MASK_HOLD or not (the mask-hold assertion is dropped too, as in the mutation runs)
s/^  assign mask_load = (capture & !mask_hold) | !rst_n;$/  assign mask_load = capture | !rst_n;/
/^  masks_kept_under_hold: assert property/,/^$/d
