# Egress count without its reset
/^      count_q <= '0;$/d
