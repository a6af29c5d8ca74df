# ---------------------------------------------------------------------------
# timing_fault.tcl : one partition register given a late data input
# ---------------------------------------------------------------------------

# The first egress register of the last partition copy that meets setup
# gets a 3000 ps wire into its D pin, more than clk_port's period, so that
# flat timing must fail it. Its name and clean slack go to the expected file.
set copy [lindex [lsort $copies] end]
set endpoint ""
foreach pin [lsort [lmap pin [get_pins $copy/u_egress.*/D] {get_full_name $pin}]] {
  set slack [get_property [get_pins $pin] slack_max]
  if {$slack ne "" && $slack >= 0} {
    set endpoint $pin
    break
  }
}
if {$endpoint eq ""} {
  error "no egress register of $copy meets setup"
}

set net [get_nets -of_objects [get_pins $endpoint]]
set driver [get_pins -of_objects $net -filter "direction == output"]
if {[llength $driver] != 1} {
  error "no single driver of $endpoint"
}
set_assigned_delay -net -from $driver -to [get_pins $endpoint] 3000
puts "fault: $endpoint, setup slack [format %.2f $slack] ps, given a 3000 ps wire from [get_full_name $driver]"

set out [open $::env(TIMING_FAULT_EXPECTED) w]
puts $out $endpoint
puts $out [format %.2f $slack]
close $out
