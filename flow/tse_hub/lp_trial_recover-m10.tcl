# Trial: power recovery on the routed layout, 10 ps of setup kept in hand

# ECO
set power_recovery_percent 100
set power_recovery_margin 10
