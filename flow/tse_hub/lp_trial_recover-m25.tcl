# Trial: power recovery on the routed layout, 25 ps of setup kept in hand

# ECO
set power_recovery_percent 100
set power_recovery_margin 25
