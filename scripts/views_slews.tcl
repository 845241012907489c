# Input transitions that the constraints' driving cells give at each input port, at one corner
#
# write_timing_model would count a driving cell's delay into every arc, and the consumer counts it
# again. Without one, the model would be written at an ideal edge, and the clock tree's first stage
# and each input's first gate would be faster than with the block's drivers. So the model session
# takes, in place of each driving cell, the transition that the cell gives at the port.

source scripts/views_load.tcl
read_sdc $::env(SDC)

set out [open $::env(SLEWS_OUT) w]
puts $out "# Input transitions of the driving cells of [file tail $::env(SDC)] at the $corner corner,\
  by scripts/views_slews.tcl (make views)"
set count 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  foreach minmax {max min} {
    foreach rf {rise fall} {
      set slew [get_property $port slew_${minmax}_${rf}]
      if {![string is double -strict $slew] || $slew <= 0} {
        puts "views_slews: FAIL, no $minmax $rf transition at $name"
        exit 1
      }
      puts $out [format "set_input_transition -%s -%s %.5f \[get_ports {%s}\]" $rf $minmax $slew $name]
      incr count
    }
  }
}
close $out
puts "views_slews: $corner, $count transitions in $::env(SLEWS_OUT)"
