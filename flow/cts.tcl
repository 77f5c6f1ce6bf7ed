source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS)
file mkdir $results

# READ
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(INPUT)
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $trunk_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc sinks_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}]]
}

proc put_cell {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# Arrival of the clock's rising edge at a pin at the slow corner, midway
# between early and late as sign-off takes latency, in ps; behind an odd count
# of inverters that edge falls
proc arrival {pin_name} {
  sta::with_output_to_variable report [list report_arrival -scene slow -digits 3 [get_pins $pin_name]]
  foreach line [split $report "\n"] {
    if {[regexp {\(\S+ \^\)\s+r\s+(\S+):(\S+)\s+f\s+(\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]} {
      if {[string is double -strict $rise_early]} {
        return [expr {($rise_early + $rise_late) / 2.0}]
      }
      return [expr {($fall_early + $fall_late) / 2.0}]
    }
  }
  error "no rising clock arrival at $pin_name"
}

proc mean_arrival {pin_names} {
  set sum 0.0
  foreach name $pin_names {
    set sum [expr {$sum + [arrival $name]}]
  }
  return [expr {$sum / [llength $pin_names]}]
}

# CLOCK STRUCTURE
# The mux is the one load of the clock port, the regional gates hang on its
# output, and each gate's enable comes from a flop through at most a buffer or
# an inverter, which moves with the flop
set clock_port [$block findBTerm $pin_clock]
set mux [[lindex [sinks_of [$clock_port getNet]] 0] getInst]
set free_net [output_net $mux]
puts "TRUNK mux [$mux getName], free clock net [$free_net getName]"

set gates {}
set free_flops {}
foreach iterm [sinks_of $free_net] {
  set inst [$iterm getInst]
  if {[string match $gate_master_pattern [[$inst getMaster] getName]]} {
    regexp $gate_region_pattern [$inst getName] -> region
    dict set gates $region $inst
  } else {
    lappend free_flops $iterm
  }
}
if {[dict size $gates] != 4} {
  error "expected four regional gates on [$free_net getName], found [dict keys $gates]"
}

set enable_cells [dict create]
dict for {region gate} $gates {
  set cells {}
  set inst [driver_of [[$gate findITerm ENA] getNet]]
  while {$inst ne "NULL" && ![[$inst getMaster] isSequential] && [llength $cells] < 2} {
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set inst [driver_of [$input getNet]]
  }
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
    error "no enable flop found for the $region gate"
  }
  dict set enable_cells $region [linsert $cells 0 $inst]
  $gate swapMaster [[ord::get_db] findMaster $gate_cell]
  puts "TRUNK $region gate [$gate getName], enable flop [$inst getName]"
}

# TAPS AND HUB
# A region's tap is the centre of the sinks behind its gate
set core [$block getCoreArea]
set hub_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set hub_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set taps [dict create]
dict for {region gate} $gates {
  dict set taps $region [centre_of [sinks_of [output_net $gate]]]
  puts [format "TRUNK %-8s tap %7.2f %7.2f, %5d sinks" $region {*}[dict get $taps $region] \
    [llength [sinks_of [output_net $gate]]]]
}
puts [format "TRUNK hub %.2f %.2f" $hub_x $hub_y]

# SRAM CLOCK PINS OFF THE GATED NETS
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops, so their pins are hung on the leaf nets once the tree stands
set macro_pins {}
dict for {region gate} $gates {
  foreach iterm [sinks_of [output_net $gate]] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins [list $region $iterm]
      $iterm disconnect
    }
  }
}
puts "TRUNK [llength $macro_pins] macro clock pins set aside"

# TRUNK
# Inverters carry the clock from beside the mux north and then east to the
# hub, where each branch has an inverter of its own, since an inverter stage is
# about half as slow as a buffer at SS. Their count must be even.
if {([llength $trunk_stage_cells] + 1) % 2 != 0} {
  error "the trunk and a branch need an even number of inverters"
}
set pin_x [expr {[$core xMin] / double($dbu) + $pin_clock_offset}]
set mux_x $pin_x
set mux_y [expr {[$core yMin] / double($dbu)}]
put_cell $mux $mux_x $mux_y

proc point_along {x0 y0 x1 y1 share} {
  set rise [expr {abs($y1 - $y0)}]
  set run [expr {abs($x1 - $x0)}]
  set along [expr {$share * ($rise + $run)}]
  if {$along <= $rise} {
    return [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
  }
  set along [expr {$along - $rise}]
  return [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y1]
}

set trunk_cells {}
set trunk_nets [list $free_net]
proc new_buffer {args} {
  set inst [$::block findInst [get_full_name [insert_buffer {*}$args]]]
  lappend ::trunk_cells $inst
  lappend ::trunk_nets [output_net $inst]
  return $inst
}

# The inverter is driven by the net and takes over the loads given
proc new_inverter {net loads master name x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set out [odb::dbNet_create $::block ${name}_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  put_cell $inst $x $y
  lappend ::trunk_cells $inst
  lappend ::trunk_nets $out
  return $out
}

set net $free_net
set count [llength $trunk_stage_cells]
foreach master $trunk_stage_cells stage [lsearch -all $trunk_stage_cells *] {
  lassign [point_along $mux_x $mux_y $hub_x $hub_y [expr {double($stage) / $count}]] x y
  set net [new_inverter $net [sinks_of $net] $master clock_trunk_$stage $x $y]
}
set hub_net $net

# FREE FLOPS TO TAPS
# Each free flop goes to the nearest tap, and each enable flop to its own gate's
set enable_flops [dict create]
dict for {region cells} $enable_cells {
  dict set enable_flops [[lindex $cells 0] getName] $region
}
set tap_flops [dict create]
foreach iterm $free_flops {
  set inst [$iterm getInst]
  if {[dict exists $enable_flops [$inst getName]]} {
    set nearest [dict get $enable_flops [$inst getName]]
  } else {
    lassign [$iterm getAvgXY] found x y
    set best 1e12
    dict for {region tap} $taps {
      lassign $tap tap_x tap_y
      set distance [expr {abs($x / double($dbu) - $tap_x) + abs($y / double($dbu) - $tap_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $region
      }
    }
  }
  dict lappend tap_flops $nearest [pin_name $iterm]
}

# BRANCHES
# A branch inverter at the hub drives its gate and the free leaf cell at the tap
set free_leaves [dict create]
set branch_cells [dict create]
dict for {region gate} $gates {
  lassign [dict get $taps $region] tap_x tap_y
  set leaf [new_buffer -load_pins [dict get $tap_flops $region] -buffer_cell $free_leaf_cell \
    -buffer_name clock_free_$region -net_name clock_free_${region}_out -location [list [expr {$tap_x - 1.0}] $tap_y]]
  dict set free_leaves $region $leaf
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $hub_net
  set arm [new_inverter $hub_net [list [$gate findITerm CLK] [$leaf findITerm A]] $branch_cell \
    clock_branch_$region $hub_x $hub_y]
  dict set branch_cells $region [driver_of $arm]

  put_cell $gate $tap_x $tap_y
  set offset 1.5
  foreach inst [dict get $enable_cells $region] {
    put_cell $inst [expr {$tap_x + $offset}] $tap_y
    set offset [expr {$offset + 1.5}]
  }
}
foreach iterm [sinks_of $hub_net] {
  if {[lsearch -exact [dict values $branch_cells] [$iterm getInst]] < 0} {
    error "[pin_name $iterm] is left on the hub net"
  }
}

# TRUNK PLACEMENT
detailed_placement
foreach inst [concat [list $mux] $trunk_cells [dict values $gates]] {
  $inst setPlacementStatus FIRM
}
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# BRANCH ARRIVALS
# The arms differ only in upper-metal wire, about 15 ps from the shortest to
# the longest once routed, so they are left unpadded and the leaf balance takes
# up the difference. The estimate doubles that spread, and padding on it made
# the short arm late.
dict for {region gate} $gates {
  puts [format "TRUNK %-8s gate clock %.1f ps" $region [arrival [pin_name [$gate findITerm CLK]]]]
}
puts [format "TRUNK hub clock %.1f ps" [arrival [pin_name [lindex [sinks_of $hub_net] 0]]]]

# TRUNK ROUTING
# Only nets between clock cells get the wide rule, never those at flops; the
# gates count as clock cells although their latch makes them sequential
create_ndr -name clock_trunk -width $trunk_width_factor -spacing $trunk_spacing_factor
proc assign_trunk_rule {nets} {
  foreach net $nets {
    set at_flops 0
    foreach iterm [sinks_of $net] {
      set master [[$iterm getInst] getMaster]
      if {([$master isSequential] || [$master isBlock]) && ![string match $::gate_master_pattern [$master getName]]} {
        set at_flops 1
      }
    }
    if {!$at_flops && [$net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr clock_trunk -net [$net getName]
    }
  }
}
assign_trunk_rule $trunk_nets

# LEAF TREES
# The other clock ports get a tree from their own mux down
set leaf_nets {}
dict for {region gate} $gates {
  lappend leaf_nets [[output_net $gate] getName]
  lappend leaf_nets [[output_net [dict get $free_leaves $region]] getName]
}
# Their muxes stand beside the core mux, so that clk_scan reaches every mux
# over the same short wire in shift mode
set other_muxes [dict create]
set other_inputs [dict create]
foreach port $other_clock_pins {
  set input [lindex [sinks_of [[$block findBTerm $port] getNet]] 0]
  set other_mux [$input getInst]
  dict set other_muxes $port $other_mux
  dict set other_inputs $port [pin_name $input]
  put_cell $other_mux [expr {$mux_x + 2.0 * [dict size $other_muxes]}] $mux_y
  lappend leaf_nets [[output_net $other_mux] getName]
}
set leaf_options {}
if {[llength $leaf_buffer_cells] > 0} {
  lappend leaf_options -buf_list $leaf_buffer_cells
}
clock_tree_synthesis -clk_nets $leaf_nets -apply_ndr none -max_skew $leaf_max_skew -no_gate_clones \
  -sink_clustering_size $leaf_cluster_size -sink_clustering_max_diameter $leaf_cluster_diameter {*}$leaf_options

# LEAF ROOTS
# The builder puts a tree's first buffer where its own topology wants it, up to
# 25 um from the gate, and the gate then drives that wire. A single first
# buffer is moved to the row above its gate, which took the buffer region 12 ps
# earlier at SS; taking the buffer out instead made it 3 ps later.
dict for {region gate} $gates {
  set loads [sinks_of [output_net $gate]]
  set root [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || [[$root getMaster] isSequential]} {
    continue
  }
  lassign [$root getLocation] root_x root_y
  lassign [$gate getLocation] gate_x gate_y
  puts [format "TRUNK %-8s leaf root %s moved %.1f um to its gate" $region [$root getName] \
    [expr {(abs($root_x - $gate_x) + abs($root_y - $gate_y)) / double($dbu)}]]
  put_cell $root [expr {$gate_x / double($dbu)}] [expr {($gate_y + [[$gate getMaster] getHeight]) / double($dbu)}]
}

# SRAM CLOCK PINS ON THE LEAVES
# Each macro gets a copy of the leaf cell nearest to its clock pins, placed
# beside them, so that no long leaf wire runs to the macro edge. The copy is fed
# from the level above the leaf it copies, because its own wire from that level
# to the macro edge costs about as much as a leaf stage.
proc leaf_drivers {net} {
  set found {}
  set has_flop 0
  foreach iterm [sinks_of $net] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      set has_flop 1
    } else {
      set found [concat $found [leaf_drivers [output_net [$iterm getInst]]]]
    }
  }
  if {$has_flop} {
    lappend found [driver_of $net]
  }
  return $found
}

set macro_groups [dict create]
foreach item $macro_pins {
  lassign $item region iterm
  dict lappend macro_groups [[$iterm getInst] getName] $item
}
set index 0
set macro_copies {}
dict for {name items} $macro_groups {
  lassign [lindex $items 0] region iterm
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best 1e18
  foreach driver [leaf_drivers [output_net [dict get $gates $region]]] {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $driver
    }
  }
  incr index
  set copy [odb::dbInst_create $block [$nearest getMaster] clock_macro_$index]
  lappend macro_copies $copy
  set out [odb::dbNet_create $block clock_macro_${index}_out]
  set feed [[$nearest findITerm A] getNet]
  if {![string match $gate_master_pattern [[[driver_of $feed] getMaster] getName]]} {
    set feed [[[driver_of $feed] findITerm A] getNet]
  }
  [$copy findITerm A] connect $feed
  [$copy findITerm Y] connect $out
  foreach item $items {
    [lindex $item 1] connect $out
  }
  put_cell $copy [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]
  puts [format "TRUNK %s on a copy of %s, which stands %.1f um away" $name [$nearest getName] [expr {$best / double($dbu)}]]
}
estimate_parasitics -placement

# LEAF BALANCE
# Regions with a shallower leaf tree, the free leaves and the macros get
# buffers right behind their gate or leaf cell until their mean sink arrival
# comes within one pad of balance_offset under the latest region's. The leaf
# trees route 10 to 25 ps earlier than estimated and the macros' short wires
# do not, so padding up to the estimated mean put the latest sinks over the
# insertion limit.
#
# The other clock trees are padded behind their mux as well, because clk_scan
# drives them and the core tree as one clock in shift mode. Their target is
# moved by the wire from their own port, which only the functional mode has.
proc sample_of {pins count} {
  set step [expr {max(1, [llength $pins] / $count)}]
  set picked {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend picked [lindex $pins $index]
  }
  return $picked
}

proc sinks_below {net} {
  set found {}
  foreach iterm [sinks_of $net] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      lappend found [pin_name $iterm]
    } else {
      set found [concat $found [sinks_below [output_net [$iterm getInst]]]]
    }
  }
  return $found
}

# A group takes a pad only while a whole pad, as large as the last one, fits
# under the target; insert names the step that adds one pad
proc pad_to {sample target insert} {
  set added 0
  set step $::pad_step
  while {[set before [mean_arrival $sample]] < $target - $step && $added < $::pad_limit} {
    incr added
    {*}$insert $added
    estimate_parasitics -placement
    set step [expr {[mean_arrival $sample] - $before}]
  }
  return $added
}

proc pad_after {net name index} {
  lassign [[driver_of $net] getLocation] x y
  new_buffer -net [$net getName] -buffer_cell $::pad_cell -buffer_name ${name}_$index \
    -net_name ${name}_${index}_out -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# A macro's pad is a copy of its own leaf cell, in front of it, because a small
# pad driving the wire to the macro edge would step by 40 ps or more
proc pad_before {inst name index} {
  lassign [$inst getLocation] x y
  new_buffer -load_pins [list [pin_name [$inst findITerm A]]] -buffer_cell [[$inst getMaster] getName] \
    -buffer_name ${name}_$index -net_name ${name}_${index}_out \
    -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

set groups [dict create]
dict for {region gate} $gates {
  dict set groups $region [list [output_net $gate] [list pad_after [output_net $gate] clock_pad_$region]]
  set leaf_net [output_net [dict get $free_leaves $region]]
  dict set groups ${region}_free [list $leaf_net [list pad_after $leaf_net clock_pad_${region}_free]]
}
foreach copy $macro_copies {
  dict set groups [$copy getName] [list [output_net $copy] [list pad_before $copy clock_pad_[$copy getName]]]
}
set means [dict create]
set latest 0.0
dict for {group item} $groups {
  set sample [sample_of [sinks_below [lindex $item 0]] $balance_sample]
  dict set means $group [mean_arrival $sample]
  set latest [expr {max($latest, [dict get $means $group])}]
}
dict for {port other_mux} $other_muxes {
  set net [output_net $other_mux]
  dict set groups $port [list $net [list pad_after $net clock_pad_$port]]
  dict set means $port [mean_arrival [sample_of [sinks_below $net] $balance_sample]]
}
set core_input [pin_name [lindex [sinks_of [$clock_port getNet]] 0]]
dict for {group item} $groups {
  lassign $item net insert
  set target [expr {$latest - $balance_offset}]
  if {[dict exists $other_inputs $group]} {
    set target [expr {$latest - $ring_balance_offset + [arrival [dict get $other_inputs $group]] - [arrival $core_input]}]
  }
  set sample [sample_of [sinks_below $net] $balance_sample]
  set added [pad_to $sample $target $insert]
  puts [format "TRUNK %-13s mean sink %.1f ps, %.1f ps after %d pad buffers" $group \
    [dict get $means $group] [mean_arrival $sample] $added]
}
assign_trunk_rule $trunk_nets
foreach inst [concat [list $mux] $trunk_cells [dict values $gates]] {
  set_dont_touch [get_cells [$inst getName]]
}
detailed_placement

# TREE REPORT
estimate_parasitics -placement
report_clock_skew -digits 1
write_db $results/${design_name}_tree.odb

# SCAN ENABLE AFTER THE TREE
# The regional gates and their enable flops now stand at the taps, up to
# 140 um from where placement buffered scan_en for them. Repair skips nets
# held by case analysis, below the port's own net too, so scan_en is set free
# for this repair and the constraints read next hold it again. The margin
# covers the extracted wires.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $post_tree_slew_margin

# POST-TREE REPAIR
# Port delays follow the built tree, so the constraints are read again
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]

# SRAM hold pessimism
# Repair sees 10 ps more hold uncertainty at the SRAM clock pins than the SDC
# gives, because the routed fast corner read paths into the SRAMs 8 ps shorter
# than the estimate did. The common margin stays small, since a short scan
# path reads the same before and after routing.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [string match clock_macro_* [[$iterm getNet] getName]]} {
        lappend macro_clock_pins [pin_name $iterm]
      }
    }
  }
}
set_clock_uncertainty -hold $macro_hold_uncertainty [get_pins $macro_clock_pins]
puts "TIMING hold uncertainty $macro_hold_uncertainty ps at [llength $macro_clock_pins] SRAM clock pins"
estimate_parasitics -placement
puts "TIMING tree"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

if {$slvt_cells ne ""} {
  unset_dont_use $slvt_cells
}
repair_timing -setup -setup_margin $setup_margin
if {$slvt_cells ne ""} {
  set_dont_use $slvt_cells
}
unset_dont_use $hold_cells
if {$slvt_cells ne ""} {
  set_dont_use $slvt_cells
}
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "TIMING repaired"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_clock_skew -digits 1
report_design_area

# SAVE
global_connect
write_db $results/$design_name.odb
write_def $results/$design_name.def
write_verilog $results/$design_name.v
