# Deliberate test bug: posts are held while MASK_HOLD is set, as in the first plan of the change (the two assertions on config_ingress_enable are dropped too, so that the bench's own checks are what fail)
s/^  assign config_ingress_enable = ingress_enable_q;$/  assign config_ingress_enable = ingress_enable_q \& !mask_hold;/
/^  quiet_until_enabled: assert property/,/^$/d
/^  enable_on_landing: assert property/,/^$/d
