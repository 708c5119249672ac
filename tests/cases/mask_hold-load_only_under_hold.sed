# Deliberate test bug: the shadow masks load only at an update that carries MASK_HOLD (the mask-hold assertion is dropped too, as in the mutation runs)
s/^  assign mask_load = (capture & !mask_hold) | !rst_n;$/  assign mask_load = (capture \& mask_hold) | !rst_n;/
/^  masks_kept_under_hold: assert property/,/^$/d
