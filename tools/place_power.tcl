# Placement priced by the workload's power

# Price the power of the workload's port activity in placement and repair,
# a point of power worth a point of area
set_power_test -input_vcd $::env(PLACE_POWER_VCD) -scope $::env(PLACE_POWER_SCOPE)
set_opt_config -area_per_power 1
