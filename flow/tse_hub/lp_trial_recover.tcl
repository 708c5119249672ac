# Trial: power recovery on the routed layout

# ECO
set power_recovery_percent 100
set power_recovery_margin 0
