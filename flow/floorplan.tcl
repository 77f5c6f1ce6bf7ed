source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS)
file mkdir $results

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# READ THE NETLIST
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design_name

set db [ord::get_db]
set block [ord::get_db_block]

# AREA AFTER THE SCAN SWAP
proc scan_master {name} {
  foreach {plain scan} $::scan_swap {
    if {[string match "${plain}*" $name]} {
      return [[ord::get_db] findMaster [regsub "^$plain" $name $scan]]
    }
  }
  return ""
}

set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set scan [scan_master [$master getName]]
  if {$scan ne ""} {
    incr flop_count
    set scan_growth [expr {$scan_growth + [um [$scan getWidth]] * [um [$scan getHeight]] - $area}]
  }
}

# OUTLINE
foreach lib [$db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
if {[info exists ::env(CORE_SIZE)]} {
  set core_size $::env(CORE_SIZE)
}
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_target [expr {($cell_area + $scan_growth + $macro_area) / $core_utilization}]
  set core_width [expr {sqrt($core_target * $core_aspect)}]
  set core_height [expr {$core_target / $core_width}]
}
set core_width [snap_up $core_width $site_width]
set core_height [snap_up $core_height $row_height]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]

puts [format "OUTLINE cells %.1f um2, scan growth %.1f um2 (%d flops), macros %.1f um2" \
  $cell_area $scan_growth $flop_count $macro_area]
puts [format "OUTLINE core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_ux $die_uy \
  [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
proc natural_key {name} {
  set key {}
  foreach number [regexp -all -inline {[0-9]+} $name] {
    lappend key [format %06d $number]
  }
  return [join $key .]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [natural_key [$inst getName]] $inst]
    }
  }
  set sorted {}
  foreach item [lsort -index 0 $found] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

proc index_in_name {inst word fallback} {
  if {[regexp "${word}\[^0-9\]*(\[0-9\]+)" [$inst getName] -> number]} {
    return $number
  }
  return $fallback
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  # A macro at the north edge can be pushed past it by the snap: step it back by a track
  set core [[ord::get_db_block] getCoreArea]
  for {set step 0} {$step < 4 && [[$inst getBBox] yMax] > [$core yMax]} {incr step} {
    set y [expr {$y - 0.048}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  }
  $inst setPlacementStatus FIRM
  lassign [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]]] placed_x placed_y
  set bbox [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  if {[$bbox xMin] < [$core xMin] || [$bbox yMin] < [$core yMin] || [$bbox xMax] > [$core xMax] || [$bbox yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  puts [format "MACRO %-55s %-6s at %9.3f %9.3f" [$inst getName] $orient $placed_x $placed_y]
}

# place_macro puts the pins on M4 tracks, moving a macro by up to half a track
set track_slack 0.025

# Remap ways: way 0 turns its pins east and way 1 west, so that the two ways of a
# bank share one pin channel, and neighbouring banks stand back to back.
set remap_macros [macros_of fakeram_256x64]
if {[llength $remap_macros] != 8} {
  error "expected 8 fakeram_256x64 instances, found [llength $remap_macros]"
}
set remap_master [[lindex $remap_macros 0] getMaster]
set remap_width [um [$remap_master getWidth]]
set remap_height [um [$remap_master getHeight]]
set bank_pitch [expr {2 * $remap_width + $remap_pin_channel}]
set position 0
foreach inst $remap_macros {
  set bank [index_in_name $inst bank [expr {$position / 2}]]
  set way [index_in_name $inst way [expr {$position % 2}]]
  incr position
  if {[lsearch $remap_north_banks $bank] >= 0} {
    set slot [lsearch $remap_north_banks $bank]
    set x [expr {$core_lx + $slot * $bank_pitch}]
    set y [expr {$core_uy - $remap_height - $track_slack}]
    set orient [expr {$way == 0 ? "MY" : "R0"}]
  } else {
    set slot [lsearch $remap_south_banks $bank]
    set x [expr {$core_lx + $remap_south_offset + $slot * $bank_pitch}]
    set y $core_ly
    set orient [expr {$way == 0 ? "R180" : "MX"}]
  }
  if {$way == 1} {
    set x [expr {$x + $remap_width + $remap_pin_channel}]
  }
  put_macro $inst $x $y $orient
}
set north_end [expr {$core_lx + [llength $remap_north_banks] * $bank_pitch}]
set south_end [expr {$core_lx + $remap_south_offset + [llength $remap_south_banks] * $bank_pitch}]
set lookup_ux [snap_up [expr {max($north_end, $south_end) + $macro_halo}] $site_width]

# Buffer lanes: two columns of four with their pins east towards the router, in
# pairs so that the rows between them are wide enough for taps. The lanes of a
# pair stand their halos apart, because the router could not space M4 between
# them when they nearly touched.
set buffer_macros [macros_of fakeregfile_64x64]
if {[llength $buffer_macros] != 8} {
  error "expected 8 fakeregfile_64x64 instances, found [llength $buffer_macros]"
}
set lane_master [[lindex $buffer_macros 0] getMaster]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set buffer_lx [expr {$core_ux - $buffer_width}]
set lane_gap [expr {($core_height - 4 * $lane_height - 2 * $lane_pair_gap) / 3.0}]
set lane_y [list \
  [expr {$core_uy - $lane_gap - $lane_height + $track_slack}] \
  [expr {$core_uy - $lane_gap - 2 * $lane_height - $lane_pair_gap - $track_slack}] \
  [expr {$core_ly + $lane_gap + $lane_height + $lane_pair_gap + $track_slack}] \
  [expr {$core_ly + $lane_gap - $track_slack}]]
set position 0
foreach inst $buffer_macros {
  set lane [index_in_name $inst lane $position]
  incr position
  foreach lanes $buffer_column_lanes column {0 1} {
    set row [lsearch $lanes $lane]
    if {$row >= 0} {
      set x [expr {$buffer_lx + $macro_halo + $column * ($lane_width + $buffer_pin_channel)}]
      put_macro $inst $x [lindex $lane_y $row] MY
    }
  }
}

# REGIONS
# The tracker also takes the east end of the band between the remap rows, where
# the lookup logic leaves room
set control_uy [expr {$core_ly + $control_height}]
set band_ly [expr {$core_ly + $remap_height + $macro_halo}]
set band_uy [expr {$core_uy - $remap_height - $macro_halo}]
set lookup_band_ux [snap_up [expr {$core_lx + $lookup_band_width}] $site_width]
set regions [list \
  lookup  [list [list $core_lx $core_ly $lookup_ux $band_ly] \
                [list $core_lx $band_ly $lookup_band_ux $band_uy] \
                [list $core_lx $band_uy $lookup_ux $core_uy]] \
  tracker [list [list $lookup_ux $control_uy $buffer_lx $core_uy] \
                [list $lookup_band_ux $band_ly $lookup_ux $band_uy]] \
  buffer  [list [list $buffer_lx $core_ly $core_ux $core_uy]] \
  control [list [list $lookup_ux $core_ly $buffer_lx $control_uy]]]

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

# Logic cells whose names lost their module go to the region that holds most of
# their named neighbours; what stays unplaced after a few passes is shared out.
set region_of [dict create]
set unnamed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set module [lindex [split [$inst getName] "./"] 0]
  set owner ""
  foreach {region modules} $region_cells {
    if {[lsearch -exact $modules $module] >= 0} {
      set owner $region
    }
  }
  if {$owner eq ""} {
    lappend unnamed $inst
  } else {
    dict set region_of [$inst getName] $owner
  }
}
for {set pass 0} {$pass < 6 && [llength $unnamed] > 0} {incr pass} {
  set left {}
  foreach inst $unnamed {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {[dict exists $region_of $name]} {
          dict incr votes [dict get $region_of $name]
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend left $inst
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict set region_of [$inst getName] $best
  }
  set unnamed $left
}

set region_area [dict create]
foreach {region modules} $region_cells {
  dict set region_area $region 0.0
}
set named_area 0.0
set top_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set scan [scan_master [$master getName]]
  if {$scan ne ""} {
    set area [expr {[um [$scan getWidth]] * [um [$scan getHeight]]}]
  }
  if {[dict exists $region_of [$inst getName]]} {
    set owner [dict get $region_of [$inst getName]]
    dict set region_area $owner [expr {[dict get $region_area $owner] + $area}]
    set named_area [expr {$named_area + $area}]
  } else {
    set top_area [expr {$top_area + $area}]
  }
}
foreach {region modules} $region_cells {
  dict set region_area $region [expr {[dict get $region_area $region] * (1.0 + $top_area / $named_area)}]
}
puts [format "REGION %.1f um2 of cells traced to no region, shared out by area" $top_area]

set misfits {}
puts [format "REGION %-8s %9s %9s %9s %7s  boxes" name free_um2 cells_um2 need_um2 density]
foreach {region boxes} $regions {
  set free 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set free [expr {$free + ($x1 - $x0) * ($y1 - $y0)}]
    foreach inst [concat $remap_macros $buffer_macros] {
      set bbox [$inst getBBox]
      set keepout [list [expr {[um [$bbox xMin]] - $macro_halo}] [expr {[um [$bbox yMin]] - $macro_halo}] \
        [expr {[um [$bbox xMax]] + $macro_halo}] [expr {[um [$bbox yMax]] + $macro_halo}]]
      set free [expr {$free - [overlap $box $keepout]}]
    }
  }
  set cells [dict get $region_area $region]
  set need [expr {$cells / $region_density}]
  set text {}
  foreach box $boxes {
    lappend text [format "(%.2f %.2f %.2f %.2f)" {*}$box]
  }
  puts [format "REGION %-8s %9.1f %9.1f %9.1f %6.1f%%  %s" \
    $region $free $cells $need [expr {100.0 * $cells / $free}] [join $text " "]]
  if {$need > $free} {
    lappend misfits $region
  }
}
if {[llength $misfits] > 0} {
  error "regions over [expr {round($region_density * 100)}]% of their free area: $misfits"
}

# PINS
proc port_bits {name} {
  set block [ord::get_db_block]
  set scalar [$block findBTerm $name]
  if {$scalar ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {[llength $bits] == 0} {
    error "no port $name"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc place_pin_row {names edge from to layers} {
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west  {set location [list 0 $along]}
      east  {set location [list $::die_ux $along]}
      south {set location [list $along 0]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc expand {bases {prefix ""}} {
  set names {}
  foreach base $bases {
    set names [concat $names [port_bits $prefix$base]]
  }
  return $names
}

# West pins run north to south between the remap rows, whose macros block M4
set west_top [expr {$core_uy - $remap_height - $macro_halo - 1.0}]
set west_bottom [expr {$core_ly + $remap_height + $macro_halo + 1.0}]
place_pin_row [expand $pins_west] west $west_top $west_bottom $pin_layers_horizontal

set channel_span [expr {$core_height / $pins_channel_count}]
for {set channel 0} {$channel < $pins_channel_count} {incr channel} {
  set top [expr {$core_uy - $channel * $channel_span}]
  place_pin_row [expand $pins_channel ch${channel}_] east $top [expr {$top - $channel_span}] $pin_layers_horizontal
}

place_pin_row [expand $pins_south] south [expr {$lookup_ux + 1.0}] [expr {$buffer_lx - 1.0}] $pin_layers_vertical

# Core clock mux ports
# Every port that reaches the mux beside clk_core, directly or through one
# inverter, stands next to clk_core, so that clk_scan feeds the core tree over
# as short a wire as clk_core does
proc mux_ports {mux} {
  set found {}
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      lappend found [$bterm getName]
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] ne [[$mux getMaster] getName]} {
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            foreach bterm [[$input getNet] getBTerms] {
              lappend found [$bterm getName]
            }
          }
        }
      }
    }
  }
  return $found
}

set clock_port_net [[$block findBTerm $pin_clock] getNet]
set clock_loads [$clock_port_net getITerms]
if {[llength $clock_loads] != 1} {
  error "$pin_clock should drive only its clock mux, found [llength $clock_loads] loads"
}
set mux_port_names [mux_ports [[lindex $clock_loads 0] getInst]]
set clock_pins {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $mux_port_names [$bterm getName]] >= 0} {
    lappend clock_pins [$bterm getName]
  }
}
if {[lindex $clock_pins 0] ne $pin_clock} {
  error "$pin_clock is not the first port of its mux in interface order: $clock_pins"
}
set along [expr {$core_lx + $pin_clock_offset}]
foreach name $clock_pins {
  if {[llength [[$block findBTerm $name] getBPins]] > 0} {
    error "$name is placed twice: take it out of the pin rows"
  }
  place_pin -pin_name $name -layer $pin_clock_layer -location [list $along 0] -force_to_die_boundary
  puts [format "PIN %-10s at %.3f um on the south edge" $name $along]
  set along [expr {$along + $pin_clock_pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: [lrange $unplaced 0 20]"
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]

# SAVE
report_design_area
write_db $results/$design_name.odb
write_def $results/$design_name.def
write_verilog $results/$design_name.v
