source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS)
set out $results
file mkdir $out

read_db $::env(INPUT)
foreach lib $slow_libs {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set block [ord::get_db_block]

# WORKLOAD POWER
# The macros take their stated power, and the rest of the budget is spread over
# the cells by area, since no activity exists before routing
set macro_power 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $power_macro_mw [$master getName]]} {
    set macro_power [expr {$macro_power + [dict get $power_macro_mw [$master getName]]}]
  } elseif {![string match "TAPCELL*" [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set cell_power [expr {$power_total_mw - $macro_power}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $power_macro_mw [$master getName]]} {
    set power [dict get $power_macro_mw [$master getName]]
  } elseif {[string match "TAPCELL*" [$master getName]]} {
    set power 0.0
  } else {
    set power [expr {$cell_power * [$master getWidth] * [$master getHeight] / $cell_area}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
}
puts [format "IR power %.1f mW: macros %.1f mW, cells %.1f mW" $power_total_mw $macro_power $cell_power]

# FEED POINTS
# Each rail has bumps on a square pitch, VSS offset by half a pitch in both
# directions. VDD starts a quarter pitch in from the core's lower left corner
# and VSS three quarters, so no edge of the core lies more than three quarters
# of a pitch from a bump of either rail. A bump feeds the M9 straps of its net
# under its pad at four points.
proc strap_centers {net_name layer} {
  set centers {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] eq $layer} {
        lappend centers [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
      }
    }
  }
  return [lsort -real -unique $centers]
}

set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set sources [open $out/sources.txt w]
foreach net {VDD VSS} shift {0.0 0.5} {
  set straps [strap_centers $net M9]
  set file [open $out/$net.vsrc w]
  set count 0
  for {set y [expr {$core_ly + $bump_pitch * (0.25 + $shift)}]} {$y < $core_uy} {set y [expr {$y + $bump_pitch}]} {
    for {set x [expr {$core_lx + $bump_pitch * (0.25 + $shift)}]} {$x < $core_ux} {set x [expr {$x + $bump_pitch}]} {
      incr count
      foreach strap $straps {
        if {abs($strap - $x) > $bump_size / 2.0} {
          continue
        }
        foreach offset {-6.0 -2.0 2.0 6.0} {
          set point_y [expr {$y + $offset}]
          if {$point_y > $core_ly && $point_y < $core_uy} {
            puts $file [format "%.3f, %.3f, %.3f, %.3f" $strap $point_y $m9_width $supply_volts]
            puts $sources [format "%s M9 %.3f %.3f" $net $strap $point_y]
          }
        }
      }
      puts [format "BUMP %s %.1f %.1f" $net $x $y]
    }
  }
  close $file
  puts "IR $net has $count bumps"
}
close $sources

# STATIC DROP
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv
}
set done [open $out/VDD.txt w]
puts $done "see ir_estimate.log"
close $done
