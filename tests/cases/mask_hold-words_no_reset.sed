# Deliberate test bug: presetn clears MASK_HOLD but leaves the mask words as they were
/^      domain_mask_q <= '1;$/d
