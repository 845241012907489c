# Timing model at one corner
#
# write_timing_model times the block with the port delays, port loads and timing derates set aside
# (OpenSTA, MakeTimingModel::saveSdc), and with each check arc counted against the capture clock's
# latency. Two things that the block is signed off with are then missing from its check arcs:
#   - the early and late derates of the constraints, and
#   - the bounds set by set_max_delay -ignore_clock_latency, which count no capture latency.
# This script writes the model, then finds for each check arc the worst path from the same input edge
# to the same clock, with the derates set, and writes the amount that each arc must grow by to
# CORRECTIONS_OUT. scripts/model_derates.py adds them to the model (make views). The delay arcs need no
# such term: the derates of the consumer's constraints apply to them as they do to any cell.

source scripts/views_load.tcl
read_sdc $::env(SDC)

# The derates that the corrections assume must be the ones read.
set early_derate 0.95
set late_derate 1.05
set sdc_text [read [open $::env(SDC)]]
foreach {edge factor} [list early $early_derate late $late_derate] {
  if {![regexp -line "^set_timing_derate -$edge (\\S+)\$" $sdc_text -> read_factor]
      || abs($read_factor - $factor) > 1e-6} {
    puts "views_model: FAIL, $::env(SDC) does not set the $edge derate to $factor"
    exit 1
  }
}

set lib $::env(LIB_OUT)
set name bpe_[file rootname [string range [file tail $lib] 4 end]]
write_timing_model -library_name $name -cell_name bpe $lib.body

# Name the generator on top. A date would break the comparison with the committed copy.
set body [open $lib.body]
set out [open $lib.raw w]
puts $out "/* bpe timing model at $corner: write_timing_model on 6_final.odb with [file tail $::env(SPEF)] and\
  [file tail $::env(SDC)], by scripts/views_model.tcl, check arcs corrected by scripts/model_derates.py\
  (make views) */"
fcopy $body $out
close $body
close $out
file delete $lib.body

# Corrections, one line an arc: port, input edge, check, clock, the amount in ns, and the parts of it.
# For a setup arc the tool writes data - latency + setup, for a hold arc latency - data + hold, both
# with nominal delays. With the derates, data and latency take the late or early factor.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set table [open $::env(CORRECTIONS_OUT) w]
set arcs 0
foreach port [get_ports -filter "direction == input"] {
  set port_name [get_full_name $port]
  if {$port_name in $clock_ports} {
    continue
  }
  foreach rf {rise fall} {
    foreach delay {max min} {
      foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        # Every endpoint that the port reaches at this clock, each by its worst path. The tool's arc is
        # the largest nominal value over them, and the signed-off requirement the largest derated one;
        # the two can come from different endpoints (two flops of a reset synchronizer with clock
        # arrivals 90 ps apart gave a model that much too pessimistic), so the amount is taken between
        # the two maxima, not from the worst path alone.
        set ends [find_timing_paths -${rf}_from $port -to $clock -path_delay $delay \
          -group_path_count 1000000 -endpoint_path_count 1]
        if {![llength $ends]} {
          continue
        }
        set worst_true ""
        set worst_tool ""
        foreach end $ends {
          set points [get_property $end points]
          set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
          # The path end's methods give seconds, its properties the library's unit.
          set latency [sta::time_sta_ui [$end target_clk_delay]]
          if {$delay eq "max"} {
            set data_nominal [expr {$data / $late_derate}]
            set latency_nominal [expr {$latency / $early_derate}]
            set delta [expr {($data - $data_nominal) - ($latency - $latency_nominal)}]
          } else {
            set data_nominal [expr {$data / $early_derate}]
            set latency_nominal [expr {$latency / $late_derate}]
            set delta [expr {($latency - $latency_nominal) - ($data - $data_nominal)}]
          }
          # Every set_max_delay of the constraints ignores the clock latency, so the requirement holds
          # no latency, while the tool's arc takes it off.
          set bound 0
          if {[$end is_path_delay]} {
            if {$delay ne "max"} {
              puts "views_model: FAIL, a min path delay end from $port_name, which the constraints do not set"
              exit 1
            }
            set bound 1
            set delta [expr {$delta + $latency}]
          }
          # The requirement of each endpoint, less a term common to all of them: the negative slack.
          # The tool's value is the requirement less delta.
          set need [expr {-[get_property $end slack]}]
          set tool [expr {$need - $delta}]
          if {$worst_true eq "" || $need > [lindex $worst_true 0]} {
            set worst_true [list $need $data $latency $bound [get_full_name [get_property $end endpoint]]]
          }
          if {$worst_tool eq "" || $tool > [lindex $worst_tool 0]} {
            set worst_tool [list $tool [get_full_name [get_property $end endpoint]]]
          }
        }
        lassign $worst_true need data latency bound endpoint
        set amount [expr {$need - [lindex $worst_tool 0]}]
        if {$endpoint ne [lindex $worst_tool 1]} {
          puts [format "views_model: %s %s %s %s, the requirement is worst at %s and the tool's arc at %s" \
            $port_name $rf $delay $clock_name $endpoint [lindex $worst_tool 1]]
        }
        puts $table [format "%s %s %s %s %.5f data %.5f latency %.5f bound %d endpoint %s" \
          $port_name $rf [expr {$delay eq "max" ? "setup" : "hold"}] $clock_name $amount \
          $data $latency $bound $endpoint]
        incr arcs
      }
    }
  }
}
close $table
puts "views_model: $corner, $arcs check arc corrections in $::env(CORRECTIONS_OUT)"

# report what the model is made from, after it is written
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
puts "views_model: $corner, $lib.raw"
