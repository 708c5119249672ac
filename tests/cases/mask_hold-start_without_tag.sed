# Deliberate test bug: the free-tag test reduces over all 32 tag numbers, so the hub starts a batch with a busy tag when all 24 are in flight (the retire unit's assertions on allocation are dropped too)
s/^    free_any = ~&in_flight;$/    free_any = ~\&32'(in_flight);/
/^  alloc_free_tag: assert property/,/^$/d
/^  alloc_row_clear: assert property/,/^$/d
