# ---------------------------------------------------------------------------
# clock_fault.tcl : one partition copy's clk_port trunk made late
# ---------------------------------------------------------------------------

# The trunk buffer that feeds the last copy's clk_port pin is given a 150 ps
# delay, well over its own, which that copy's crossing line must catch.
set copy [lindex [lsort $copies] end]
set pin [get_pins $copy/clk_port]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
set buffer [get_full_name [get_cells -of_objects $driver]]
set_assigned_delay -cell -from [get_pins $buffer/A] -to $driver 150
puts "fault: $buffer, which drives $copy/clk_port, given a 150 ps delay"

set out [open $::env(CLOCK_FAULT_EXPECTED) w]
puts $out $copy
close $out
