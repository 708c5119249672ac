# Top settings of the 1.0 GHz grade's low-power revision

# The top takes the spare base's settings. Its tree scripts hang each new
# station gate on its own station tap by query.
