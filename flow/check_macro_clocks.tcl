# Macro clock gate check of a level's stage database

source [file join [file dirname [info script]] $::env(LEVEL) setup.tcl]
read_kit_lefs
read_db $::env(CHECK_DB)

# Check that every SRAM clock pin hangs on its own gate, fed from the tree
if {[catch {check_macro_clock_gates fakeregfile_128x64 {rclk wclk} clk} message]} {
  puts $message
  puts "macro clocks: FAIL $::env(CHECK_DB)"
  exit 1
}
puts "macro clocks: PASS $::env(CHECK_DB)"
