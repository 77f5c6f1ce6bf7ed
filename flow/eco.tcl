source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS)
set mode $::env(MODE)
file mkdir $results

proc endpoint_object {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    return $pin
  }
  return [get_ports $name]
}

# Sign-off reads the inputs whose delay cells are trimmed for setup with more
# hold slack than the router does, so their ends are left alone while they
# meet hold at all
proc hold_misses {} {
  set names {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::eco_hold_trigger] {
    set start [get_property $path startpoint]
    if {[get_property $path slack] >= 0 && [trimmed_input [get_full_name $start]]} {
      continue
    }
    lappend names [get_full_name [get_property $path endpoint]]
  }
  return [lsort -unique $names]
}

proc trimmed_input {name} {
  if {![info exists ::trimmed_inputs]} {
    set ::trimmed_inputs {}
    foreach port [get_ports -quiet -filter "direction == input" $::eco_setup_inputs] {
      dict set ::trimmed_inputs [get_full_name $port] 1
    }
  }
  return [dict exists $::trimmed_inputs $name]
}

# Ends reached from the scan inputs, which have nanoseconds of setup slack
proc scan_hold_misses {} {
  set names {}
  if {$::eco_scan_inputs eq ""} {
    return $names
  }
  foreach path [find_timing_paths -from [get_ports $::eco_scan_inputs] -path_delay min -scenes fast \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max $::eco_scan_hold_margin] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  return [lsort -unique $names]
}

# Ends reached from the input ports that sign-off times against another
# reference register than the router does
proc port_hold_misses {} {
  set names {}
  set ports [get_ports -quiet -filter "direction == input" $::eco_port_inputs]
  if {[llength $ports] == 0} {
    return $names
  }
  foreach path [find_timing_paths -from $ports -path_delay min -scenes fast \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max $::eco_port_hold_margin] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  return [lsort -unique $names]
}

proc worst_hold {name} {
  set paths [find_timing_paths -path_delay min -scenes fast -to [endpoint_object $name] -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  return [get_property [lindex $paths 0] slack]
}

# Sign-off read a port path into rd_data_q 1.4 ps shorter than the router's
# extraction, so pins up to eco_hold_trigger above 0 ps count as misses.
#
# A delay cell goes in front of each pin or output port that misses hold, at
# its place. It starts as the smallest one and grows until the end meets the
# ECO margin; a second cell goes in front of the first only when the largest
# is not enough.
proc mend_hold {mode} {
  global eco_hold_margin eco_scan_hold_margin eco_port_hold_margin eco_delay_cells touched_nets new_cells
  set block [ord::get_db_block]
  set misses [hold_misses]
  set scan_misses [scan_hold_misses]
  set port_misses [port_hold_misses]
  puts "ECO $mode: [llength $misses] hold endpoints below $::eco_hold_trigger ps at FF,\
    [llength $scan_misses] from the scan inputs below $eco_scan_hold_margin ps,\
    [llength $port_misses] from the other inputs below $eco_port_hold_margin ps"
  foreach name [lsort -unique [concat $misses $scan_misses $port_misses]] {
    set margin $eco_hold_margin
    if {[lsearch -exact $port_misses $name] >= 0} {
      set margin [expr {max($margin, $eco_port_hold_margin)}]
    }
    if {[lsearch -exact $scan_misses $name] >= 0} {
      set margin [expr {max($margin, $eco_scan_hold_margin)}]
    }
    set before [worst_hold $name]
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
      lassign [[$iterm getInst] getLocation] x y
    } else {
      set bterm [$block findBTerm $name]
      set net [$bterm getNet]
      lassign [$bterm getFirstPinLocation] found x y
    }
    lappend touched_nets [$net getName]
    set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    set target [endpoint_object $name]
    set slack $before
    for {set count 0} {$slack < $margin && $count < 3} {incr count} {
      set cell [insert_buffer -buffer_cell [lindex $eco_delay_cells 0] -load_pins $target \
        -location $location -buffer_name eco_hold -net_name eco_hold_net]
      lappend new_cells [get_full_name $cell]
      foreach master [lrange $eco_delay_cells 1 end] {
        set slack [worst_hold $name]
        if {$slack >= $margin} {
          break
        }
        replace_cell $cell $master
      }
      set slack [worst_hold $name]
      set target [get_pins [get_full_name $cell]/A]
    }
    puts [format "ECO %s %s hold %.1f -> %.1f ps" $mode $name $before $slack]
  }
  set left [hold_misses]
  if {[llength $left] > 0} {
    error "ECO $mode: hold still missed at [join $left {, }]"
  }
}

# Hold repair before routing pads some port inputs against estimated wire,
# and extraction can then show more hold slack than needed and a setup miss
# at SS on the same path. Each delay cell on such a path steps down to the next
# smaller cell while every hold path through it keeps the ECO margin at FF,
# until the endpoint meets setup. A port buffer that repair made a delay cell
# is stepped down alike.
proc worst_through {cell check} {
  set scene [dict get {max slow min fast} $check]
  set paths [find_timing_paths -path_delay $check -scenes $scene -through [get_pins [get_full_name $cell]/Y] \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {$paths eq ""} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc trim_setup {} {
  global eco_hold_margin eco_setup_trigger eco_input_setup_trigger eco_trim_cells touched_nets new_cells
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $eco_setup_trigger]
  set triggers [lrepeat [llength $paths] $eco_setup_trigger]
  puts "ECO func: [llength $paths] setup endpoints below $eco_setup_trigger ps at SS"
  set ports [get_ports -quiet -filter "direction == input" $::eco_setup_inputs]
  if {[llength $ports] > 0} {
    set input_paths [find_timing_paths -from $ports -path_delay max -scenes slow -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $eco_input_setup_trigger]
    puts "ECO func: [llength $input_paths] setup endpoints from the inputs below $eco_input_setup_trigger ps at SS"
    set paths [concat $paths $input_paths]
    lappend triggers {*}[lrepeat [llength $input_paths] $eco_input_setup_trigger]
  }
  set floors [lrepeat [llength $triggers] $eco_hold_margin]
  if {[llength $ports] > 0} {
    set floors [concat [lrepeat [expr {[llength $paths] - [llength $input_paths]}] $eco_hold_margin] \
      [lrepeat [llength $input_paths] $::eco_input_hold_floor]]
  }
  foreach path $paths trigger $triggers floor $floors {
    set name [get_full_name [get_property $path endpoint]]
    set before [get_property $path slack]
    set cells {}
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne "" && [lsearch -exact $eco_trim_cells [get_property $cell ref_name]] >= 0 \
          && [lsearch -exact $cells $cell] < 0} {
        lappend cells $cell
      }
    }
    set changes {}
    foreach cell $cells {
      set index [lsearch -exact $eco_trim_cells [get_property $cell ref_name]]
      while {$index < [llength $eco_trim_cells] - 1 && [worst_through $cell max] < $trigger} {
        set master [get_property $cell ref_name]
        replace_cell $cell [lindex $eco_trim_cells [incr index]]
        if {[worst_through $cell min] < $floor} {
          replace_cell $cell $master
          break
        }
        lappend changes "[get_full_name $cell] $master -> [get_property $cell ref_name]"
        lappend new_cells [get_full_name $cell]
        foreach pin [get_pins -of_objects $cell] {
          lappend touched_nets [get_full_name [get_nets -of_objects $pin]]
        }
      }
    }
    set after [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to [endpoint_object $name] \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0] slack]
    puts [format "ECO func %s setup %.1f -> %.1f ps: %s" $name $before $after [join $changes {, }]]
  }
}

# READ
# Scan enable nets run from placement's buffers to the gates and enable flops
# that the tree stage moved to the taps. The timer checks no slew on nets held
# by case analysis, so scan_en and scan_mode are set free to find the pins over
# the limit. The pins of each net that are over get a buffer of their own.
proc mend_slew {} {
  global eco_slew_cell touched_nets new_cells
  set block [ord::get_db_block]
  unset_case_analysis [get_ports {scan_en scan_mode}]
  with_output_to_variable report {report_check_types -max_slew -violators -digits 1}
  set loads {}
  foreach line [split $report "\n"] {
    if {[llength $line] == 5 && [lindex $line 4] eq "(VIOLATED)"} {
      set iterm [$block findITerm [lindex $line 0]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: slew report names [lindex $line 0], which is no connected instance pin"
      }
      # A driver over the limit is mended by the buffer in front of its loads
      if {[$iterm getIoType] eq "INPUT"} {
        dict lappend loads [[$iterm getNet] getName] [list $iterm [lindex $line 0]]
      }
    }
  }
  puts "ECO func: [dict size $loads] nets with pins over the slew limit, scan ports free"
  dict for {net iterms} $loads {
    set xs {}
    set ys {}
    set pins {}
    foreach load $iterms {
      lassign $load iterm name
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      lappend pins [endpoint_object $name]
    }
    # Halfway from the driver to the pins' centre, so that neither the
    # driver's wire nor the buffer's is the whole distance
    set driver [[$block findNet $net] getFirstOutput]
    if {$driver eq "NULL"} {
      error "ECO: net $net has no driving instance pin"
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set location [list [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] + $driver_x) / 2000.0}] \
      [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] + $driver_y) / 2000.0}]]
    # The tree stage holds the clock gates; they are released for this edit only
    set held {}
    foreach load $iterms {
      set inst [[lindex $load 0] getInst]
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
      }
    }
    set cell [insert_buffer -buffer_cell $eco_slew_cell -load_pins $pins -location $location \
      -buffer_name eco_slew -net_name eco_slew_net]
    foreach inst $held {
      $inst setDoNotTouch 1
    }
    lappend new_cells [get_full_name $cell]
    lappend touched_nets $net
    puts "ECO func $net: [llength $pins] pins over the slew limit moved to [get_full_name $cell] at $location um"
  }
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# CLOCK BALANCE AGAINST THE TRUNK PLAN
# The tree stage balances the regions on estimated wire, and a new netlist can
# route a region's leaves more than the plan tolerance off. An early region gets
# pad buffers between its gate and its leaf tree until its mean sink arrival is
# within eco_clock_window of the plan at both corners. A pad that puts the
# region's latest sink over the insertion limit or its mean more than the window
# late is taken out again.
proc plan_section {lines title} {
  set body {}
  set inside 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [string trim [lindex $lines $index]]
    set next [string trim [lindex $lines [expr {$index + 1}]]]
    if {[regexp {^-{3,}$} $next]} {
      set inside [expr {$line eq $title}]
      incr index
      continue
    }
    if {$inside} {
      lappend body $line
    }
  }
  if {[llength $body] == 0} {
    error "ECO: the trunk plan has no section '$title'"
  }
  return $body
}

proc read_trunk_plan {path title} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set limits [dict create]
  foreach line [plan_section $lines Limits] {
    if {[regexp {^(insertion delay|plan tolerance)\s+([0-9.]+)$} $line -> name value]} {
      dict set limits $name $value
    }
  }
  set planned [dict create]
  foreach line [plan_section $lines $title] {
    if {[llength $line] == 5 && [regexp {^[a-z]+$} [lindex $line 0]] \
        && [string is double -strict [lindex $line 2]] && [string is double -strict [lindex $line 4]]} {
      dict set planned [lindex $line 0] [dict create slow [lindex $line 2] fast [lindex $line 4]]
    }
  }
  if {[dict size $limits] != 2 || [dict size $planned] == 0} {
    error "ECO: cannot read the limits and the planned means of '$title' in $path"
  }
  return [list $limits $planned]
}

proc clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match $::gate_master_pattern [$master getName]]} {
      set found [concat $found [clock_sinks [[$inst findITerm GCLK] getNet]]]
    } elseif {[$master isSequential] || [$master isBlock]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [concat $found [clock_sinks [$output getNet]]]
        }
      }
    }
  }
  return $found
}

# Mean and latest arrival of a sample of sinks, midway between early and late
proc sink_arrivals {pins corner} {
  set sum 0.0
  set latest 0.0
  foreach pin $pins {
    sta::with_output_to_variable report [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
    set value ""
    foreach line [split $report "\n"] {
      if {[regexp {\(\S+ \^\)\s+r\s+(\S+):(\S+)\s+f\s+(\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]} {
        if {[string is double -strict $rise_early]} {
          set value [expr {($rise_early + $rise_late) / 2.0}]
        } else {
          set value [expr {($fall_early + $fall_late) / 2.0}]
        }
        break
      }
    }
    if {$value eq ""} {
      error "ECO: no clock arrival at $pin in $corner"
    }
    set sum [expr {$sum + $value}]
    set latest [expr {max($latest, $value)}]
  }
  return [list [expr {$sum / [llength $pins]}] $latest]
}

proc region_timing {region pins planned} {
  set result [dict create]
  foreach corner {slow fast} {
    lassign [sink_arrivals $pins $corner] mean latest
    dict set result $corner [dict create mean $mean latest $latest off [expr {$mean - [dict get $planned $region $corner]}]]
  }
  puts [format "ECO func clock %-8s mean %.1f ps SS (%+.1f), %.1f ps FF (%+.1f), latest %.1f ps SS" $region \
    [dict get $result slow mean] [dict get $result slow off] [dict get $result fast mean] [dict get $result fast off] \
    [dict get $result slow latest]]
  return $result
}

# Buffers between a gate and its leaf cells, which drive no sink themselves
proc upper_clock_cells {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set leaf 0
    foreach load [$output getITerms] {
      set load_master [[$load getInst] getMaster]
      if {[$load isInputSignal] && ([$load_master isSequential] || [$load_master isBlock])} {
        set leaf 1
      }
    }
    if {!$leaf} {
      lappend found $inst
      set found [concat $found [upper_clock_cells $output]]
    }
  }
  return $found
}

proc remove_pad {pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $pad} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

# The tree stage sizes the upper levels for estimated wire, and on a region
# spread wider than its box they load the gate and each other more than they
# speed the leaves. A region more than the tolerance late has its upper
# buffers stepped down to eco_clock_upper_cell, and they go back where the
# region is no earlier after it or comes out more than the window early.
proc step_down_upper {region gate pins planned late} {
  global eco_clock_upper_from eco_clock_upper_cell eco_clock_window touched_nets new_cells
  set changed {}
  foreach inst [upper_clock_cells [[$gate findITerm GCLK] getNet]] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $eco_clock_upper_from $master] >= 0} {
      replace_cell [get_cells [$inst getName]] $eco_clock_upper_cell
      lappend changed [list $inst $master]
    }
  }
  set timing [region_timing $region $pins $planned]
  set after [expr {max([dict get $timing slow off], [dict get $timing fast off])}]
  set early [expr {-min([dict get $timing slow off], [dict get $timing fast off])}]
  if {$after >= $late || $early > $eco_clock_window} {
    foreach item $changed {
      lassign $item inst master
      replace_cell [get_cells [$inst getName]] $master
    }
    puts "ECO func clock $region: [llength $changed] upper buffers put back"
    return
  }
  foreach item $changed {
    set inst [lindex $item 0]
    lappend new_cells [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "POWER" && [[$iterm getNet] getSigType] ne "GROUND"} {
        lappend touched_nets [[$iterm getNet] getName]
      }
    }
  }
  puts "ECO func clock $region: [llength $changed] upper buffers stepped down to $eco_clock_upper_cell"
}

proc balance_clock {} {
  global eco_clock_window eco_clock_pad_limit eco_clock_pad_cell eco_clock_sample touched_nets new_cells
  lassign [read_trunk_plan $::env(TRUNK_PLAN) $::env(TRUNK_ARRIVALS)] limits planned
  set tolerance [dict get $limits "plan tolerance"]
  set insertion [dict get $limits "insertion delay"]
  set block [ord::get_db_block]
  set gates [dict create]
  foreach inst [$block getInsts] {
    if {[string match $::gate_master_pattern [[$inst getMaster] getName]] \
        && [regexp $::gate_region_pattern [$inst getName] -> region] && [dict exists $planned $region]} {
      dict set gates $region $inst
    }
  }
  if {[dict size $gates] != [dict size $planned]} {
    error "ECO: found gates for [dict keys $gates], the plan names [dict keys $planned]"
  }
  dict for {region gate} $gates {
    set all [clock_sinks [[$gate findITerm GCLK] getNet]]
    set step [expr {max(1, [llength $all] / $eco_clock_sample)}]
    set pins {}
    for {set index 0} {$index < [llength $all]} {incr index $step} {
      lappend pins [lindex $all $index]
    }
    set timing [region_timing $region $pins $planned]
    set late [expr {max([dict get $timing slow off], [dict get $timing fast off])}]
    if {$late > $tolerance} {
      step_down_upper $region $gate $pins $planned $late
      continue
    }
    set early [expr {-min([dict get $timing slow off], [dict get $timing fast off])}]
    if {$early <= $tolerance} {
      continue
    }
    lassign [$gate getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    for {set pads 0} {$pads < $eco_clock_pad_limit && $early > $eco_clock_window} {incr pads} {
      set gate_net [[$gate findITerm GCLK] getNet]
      set loads {}
      foreach iterm [$gate_net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      set held [$gate isDoNotTouch]
      $gate setDoNotTouch 0
      set pad [$block findInst [get_full_name [insert_buffer -buffer_cell $eco_clock_pad_cell -load_pins [get_pins $loads] \
        -location $location -buffer_name eco_clock_$region -net_name eco_clock_${region}_net]]]
      $gate setDoNotTouch $held
      set timing [region_timing $region $pins $planned]
      if {[dict get $timing slow latest] > $insertion || [dict get $timing fast off] > $eco_clock_window} {
        puts "ECO func clock $region: pad [$pad getName] taken out again"
        remove_pad $pad
        break
      }
      lappend new_cells [$pad getName]
      lappend touched_nets [$gate_net getName]
      set early [expr {-min([dict get $timing slow off], [dict get $timing fast off])}]
    }
  }
}

define_corners {*}$corners
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(INPUT)

# PARASITICS OF THE ROUTED LAYOUT
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/${design_name}_before_$mode.spef

# CONSTRAINTS OF THE MODE
# The port budgets take their reference register from the timing at the
# moment the SDC is sourced. Each mode is therefore repaired in a session of
# its own, with its SDC read ahead of the parasitics as in the final stage.
set ::clock_tree_built 1
source [dict get $mode_sdc $mode]
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $results/${design_name}_before_$mode.spef
}
puts "TIMING $mode before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# OPEN THE EDIT
set_routing_layers -signal $routing_layers -clock $trunk_layers
set_global_routing_layer_adjustment $routing_layers $route_adjustment
remove_fillers
global_route -start_incremental

# SETUP AND HOLD REPAIR
set touched_nets {}
set new_cells {}
if {$mode eq "func"} {
  balance_clock
  trim_setup
}
mend_hold $mode
if {$mode eq "func"} {
  mend_slew
}
if {[llength $new_cells] > 0} {
  report_checks -path_delay max -scene slow -through [get_pins [lmap cell $new_cells {string cat $cell /A}]] \
    -format end -group_path_count 20 -digits 1
}
puts "ECO $mode [llength $new_cells] delay cells: [lsort [lmap cell $new_cells {get_property [get_cells $cell] ref_name}]]"

# LEGALIZE NEW CELLS
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# FILL
filler_placement $filler_cells
global_connect
check_placement

# REROUTE
foreach name [lsort -unique $touched_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $results/congestion_$mode.rpt
detailed_route -output_drc $results/drc_$mode.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer [lindex [split $routing_layers -] 0] -top_routing_layer [lindex [split $routing_layers -] 1] \
  -droute_time_limit $route_time_limit

# SAVE
set output [file rootname $::env(OUTPUT)]
write_db $output.odb
write_def $output.def
write_verilog $output.v

# PARASITICS AFTER THE ECO
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $corners {
  write_spef $results/${design_name}_$corner.spef
}
