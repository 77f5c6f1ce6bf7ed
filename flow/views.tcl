source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS)
set mode $::env(MODE)
set final_dir $::env(FINAL_DIR)
if {![dict exists $mode_sdc $mode]} {
  error "mode $mode is not one of [dict keys $mode_sdc]"
}

# READ
define_corners {*}$corners
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $final_dir/$design_name.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ABSTRACT
# Written once, in the session of the main mode
if {$mode eq [lindex $mode_sdc 0]} {
  set lef_file $results/$design_name.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # Supply layers
  set supply_levels {}
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        lappend supply_levels [$layer getRoutingLevel]
        lappend supply_layers [$layer getName]
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  if {$supply_levels eq ""} {
    error "the block has no supply pins"
  }
  set lowest_supply [tcl::mathfunc::min {*}$supply_levels]

  # Obstructions
  # The writer also blocks the supply layers and the implant layers. The top
  # must reach the straps on M8 and M9 and route over the block between them,
  # so only the routing layers under the lowest supply layer are blocked.
  set die [$block getDieArea]
  set outline [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set obstruction "  OBS\n"
  set blocked {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $lowest_supply} {
      continue
    }
    lappend blocked [$layer getName]
    append obstruction "    LAYER [$layer getName] ;\n      RECT $outline ;\n"
  }
  append obstruction "  END\n"

  set file [open $lef_file]
  set text [read $file]
  close $file
  set found [regsub {\n  OBS\n.*?\n  END\n(END [^\n]+\n)} $text "\n$obstruction\\1" text]
  if {$found != 1} {
    error "$lef_file: no obstruction section found to replace"
  }
  set file [open $lef_file w]
  puts -nonewline $file $text
  close $file

  # Pin edges
  # Every signal pin is checked in the written file against the edges of the
  # floorplan settings, because the top places the block by them
  lassign $outline die_lx die_ly die_ux die_uy
  set wrong {}
  set counts {west 0 east 0 south 0}
  set channel_y {}
  set south_pins {}
  set name ""
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      dict set pins $name {}
    } elseif {[regexp {^\s+USE (POWER|GROUND) ;} $line]} {
      dict unset pins $name
    } elseif {[regexp {^  END } $line]} {
      set name ""
    } elseif {$name ne "" && [dict exists $pins $name] && [regexp {^\s+RECT\s+(.+) ;} $line -> rect]} {
      dict lappend pins $name $rect
    }
  }
  dict for {name rects} $pins {
    set base [regsub {\[\d+\]$} $name {}]
    if {$base in $pins_west} {
      set edge west
    } elseif {[regexp {^ch(\d+)_(.+)$} $base -> channel rest] && $rest in $pins_channel} {
      set edge east
    } else {
      set edge south
    }
    if {$rects eq ""} {
      lappend wrong "$name has no shape"
      continue
    }
    foreach rect $rects {
      lassign $rect lx ly ux uy
      set on [dict create west [expr {abs($lx - $die_lx) < 1e-4}] east [expr {abs($ux - $die_ux) < 1e-4}] \
        south [expr {abs($ly - $die_ly) < 1e-4}]]
      if {![dict get $on $edge]} {
        lappend wrong "$name is not on the $edge edge"
      }
      if {$edge eq "east"} {
        dict lappend channel_y $channel [expr {($ly + $uy) / 2}]
      }
      if {$edge eq "south"} {
        lappend south_pins [list [expr {($lx + $ux) / 2}] $name]
      }
    }
    dict incr counts $edge
  }

  # Channel 0 at the north, each channel south of the one before
  set channels [lsort -integer [dict keys $channel_y]]
  if {[llength $channels] != $pins_channel_count} {
    lappend wrong "found channels $channels, expected $pins_channel_count"
  }
  foreach upper [lrange $channels 0 end-1] lower [lrange $channels 1 end] {
    if {[tcl::mathfunc::min {*}[dict get $channel_y $upper]] <= [tcl::mathfunc::max {*}[dict get $channel_y $lower]]} {
      lappend wrong "ch$upper pins are not all north of ch$lower pins"
    }
  }

  # clk_core first on the south edge, at the corner
  set south_pins [lsort -real -index 0 $south_pins]
  set clock_corner [expr {$die_lx + $core_margin + $pin_clock_offset + $pin_clock_pitch}]
  lassign [lindex $south_pins 0] clock_x first_south
  if {$first_south ne $pin_clock || $clock_x > $clock_corner} {
    lappend wrong "$pin_clock is not the first pin at the southwest corner (first is $first_south at $clock_x um)"
  }

  if {[llength $wrong] > 0} {
    error "$lef_file: [llength $wrong] pin errors: [join [lrange $wrong 0 9] {; }]"
  }
  puts "VIEW LEF pins west [dict get $counts west], east [dict get $counts east], south [dict get $counts south],\
    $pin_clock at $clock_x um; supply on [join $supply_layers { }]; obstructions on [join $blocked { }]"
}

# CONSTRAINTS OF THE MODE
# The port budgets of the SDC follow the extracted clock tree, so both
# corners' parasitics are read before it.
foreach corner $corners {
  read_spef -corner $corner $final_dir/${design_name}_$corner.spef
}
set ::clock_tree_built 1
source [dict get $mode_sdc $mode]
set_propagated_clock [all_clocks]

# RESET PINS IN THE HAND-OFF COPY
# The asynchronous reset pins are bounded by a maximum delay to their
# synchronizer's first stage, which OpenSTA still counts as unconstrained
# without a clocked arrival. The copy adds a zero input delay on the
# synchronizer's clock, without a reference pin, so the bound stays the
# requirement. The flow's own constraints are left as signed off.
set reset_note ""
foreach {port clock} $views_reset_clocks {
  if {[llength [get_clocks -quiet $clock]] > 0} {
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
    append reset_note ", $port on $clock"
  }
}
if {$reset_note ne ""} {
  set reset_note ", zero input delay added$reset_note"
}

# SHIFT ENABLE OFF THE CLOCK GATES
# OpenSTA passes no rising edge through a kit clock gate whose test enable is
# held at 1, so a top that reads the mode as written leaves every register
# behind the gates untimed. Where scan_en is held at 1, the hand-off copy
# holds the ends of its buffer tree instead, all but the gates' own enables.
# A free enable passes every clock edge, as the held one does in silicon.
set scan_enable [get_ports $scan_enable_port]
set enable_note ""
if {[sta::pin_sim_logic_value [sta::get_port_pin_error port $scan_enable]] eq "1"} {
  set ones {}
  set zeros {}
  set gates {}
  set waiting [list [get_nets $scan_enable_port] 1]
  while {[llength $waiting] > 0} {
    set waiting [lassign $waiting net value]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [[$load instance] liberty_cell]
      if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
        set output [get_pins -of_objects [$load instance] -filter "direction == output"]
        lappend waiting [get_nets -of_objects $output] [expr {[$cell is_inverter] ? !$value : $value}]
      } elseif {[string match $gate_master_pattern [get_property [$load instance] ref_name]]} {
        lappend gates $load
      } elseif {$value} {
        lappend ones $load
      } else {
        lappend zeros $load
      }
    }
  }
  if {[llength $gates] == 0} {
    error "$scan_enable_port is held at 1 but reaches no clock gate"
  }
  unset_case_analysis $scan_enable
  foreach {value pins} [list 1 $ones 0 $zeros] {
    if {[llength $pins] > 0} {
      set_case_analysis $value $pins
    }
  }
  set enable_note ", $scan_enable_port held at [expr {[llength $ones] + [llength $zeros]}] pins and free at\
    [llength $gates] clock gate enables"
}

set handoff_sdc $results/${design_name}_$mode.sdc
write_sdc -digits 3 $handoff_sdc

# LIBRARY NAMES OFF THE DRIVING CELLS
# The writer names the slow library on every set_driving_cell, and a session
# that holds only the fast libraries then refuses the file. Without the name
# the cell is looked up by its own name, as in the project's SDC.
set file [open $handoff_sdc]
set text [read $file]
close $file
set renamed [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]

# Reason for the moved enable, ahead of the first case analysis
if {$enable_note ne ""} {
  set reason "# $scan_enable_port is 1 in this mode. It is held on the pins that its buffer tree reaches,\n"
  append reason "# but left free at the clock gates' test enables, because OpenSTA passes no\n"
  append reason "# rising edge through a kit clock gate whose SE is held at 1. A free SE passes\n"
  append reason "# every edge, as SE = 1 does.\n"
  set first [string first "\nset_case_analysis " $text]
  if {$first < 0} {
    error "$handoff_sdc holds no case analysis to put the reason beside"
  }
  set text [string replace $text $first $first "\n$reason"]
}
set file [open $handoff_sdc w]
puts -nonewline $file $text
close $file

# The file must stand alone
set outside [regexp -all -line -inline {^\s*(source|read_\w+)\M.*$} $text]
if {[llength $outside] > 0} {
  error "$handoff_sdc reads other files: [lindex $outside 0]"
}
puts "VIEW $mode written, library name taken off $renamed set_driving_cell lines, no file sourced$enable_note$reset_note"
