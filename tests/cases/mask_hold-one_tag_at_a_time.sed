# Deliberate test bug: the hub starts a batch only when no tag is in flight
s/^    free_any = ~&in_flight;$/    free_any = ~|in_flight;/
