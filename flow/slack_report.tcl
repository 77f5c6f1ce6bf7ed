source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS)
set slack_limit $::env(SLACK_LIMIT)

# READ
# A placed database at SS, with wires estimated from placement and ideal
# clocks, or a routed one with its extracted parasitics and the built tree
read_db $::env(INPUT)
foreach lib $slow_libs {
  read_liberty $lib
}
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
  source $sdc_file
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# ENDPOINTS
# One path to each endpoint under the limit, worst first
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $slack_limit -sort_by_slack]
set endpoint_count [llength [sta::endpoints]]
puts "SLACK [llength $ends] of $endpoint_count endpoints under $slack_limit ps"

proc kind_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[lsearch -exact $::macro_masters $master] >= 0} {
    return macro
  }
  return cell
}

proc fanout_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  return [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
}

# PATHS
# Delay between two points is wire where the second is a cell input, else cell
set file [open $::env(OUTPUT) w]
puts $file [join {slack start end start_kind end_kind cells cell_ps wire_ps fanout fanout_pin} "\t"]
foreach end $ends {
  set points [get_property $end points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property $end endpoint]
  set cells 0
  set cell_ps 0.0
  set wire_ps 0.0
  set fanout 0
  set fanout_pin -
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
        set wire_ps [expr {$wire_ps + $step}]
      } else {
        set cell_ps [expr {$cell_ps + $step}]
        incr cells
      }
    }
    if {[get_property $pin direction] eq "output" || [get_property $pin is_port]} {
      set loads [fanout_of $pin]
      if {$loads > $fanout} {
        set fanout $loads
        set fanout_pin [get_full_name $pin]
      }
    }
    set previous $arrival
  }
  puts $file [join [list [format %.1f [get_property $end slack]] [get_full_name $start_pin] [get_full_name $end_pin] \
    [kind_of $start_pin] [kind_of $end_pin] $cells [format %.1f $cell_ps] [format %.1f $wire_ps] $fanout $fanout_pin] "\t"]
}
close $file
puts "SLACK paths written to $::env(OUTPUT)"
