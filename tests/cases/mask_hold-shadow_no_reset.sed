# Deliberate test bug: rst_n loads the pclk mask words into the shadow instead of all ones
s/^      mask_q <= '1;$/      mask_q <= domain_mask;/
