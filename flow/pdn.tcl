source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS)
file mkdir $results

read_db $::env(INPUT)

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
# M6 and M8 run the same way, so M7 straps under the M9 straps join them
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m9_pitch \
  -offset [expr {$m9_offset + ($m9_width - $m7_width) / 2.0}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stacked vias keep the deck's cut spacing only at these pitches
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# MACRO GRIDS
# The supply pins of both SRAM masters are M4 bars across the whole macro. The
# M5 straps of a macro's grid are spread evenly over the length of its bars,
# from one end to the other with VDD and VSS alternating, so that every bar has
# a via near each end and no bar section hangs far from a via.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach master_name $macro_masters {
  set master [[ord::get_db] findMaster $master_name]
  set bar_left {}
  set bar_right {}
  foreach net {VDD VSS} {
    foreach pin [[$master findMTerm $net] getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} {
          continue
        }
        lappend bar_left [$box xMin]
        lappend bar_right [$box xMax]
      }
    }
  }
  if {$bar_left eq ""} {
    error "$master_name has no M4 supply bars"
  }

  set left [tcl::mathfunc::max {*}$bar_left]
  set right [tcl::mathfunc::min {*}$bar_right]
  # Strap offsets count from the lower left of the placed macro, so they only
  # fall on the bars of a mirrored macro when the bars are centred
  if {$left + $right != [$master getWidth]} {
    error "$master_name has supply bars off its centre line"
  }

  # An odd number of gaps gives whole VDD and VSS pairs
  set width [expr {round($m5_width * $dbu)}]
  set gaps [expr {int(ceil(double($right - $left - $width) / ($macro_strap_step * $dbu)))}]
  if {$gaps % 2 == 0} {
    incr gaps
  }
  # An even step keeps the straps exactly symmetric about the centre line
  set step [expr {2 * (($right - $left - $width) / $gaps / 2)}]
  set offset [expr {($left + $right - $width - $gaps * $step) / 2 + $width / 2}]
  puts [format "GRID %s bars %.3f to %.3f um, %d M5 straps %.3f um apart" $master_name \
    [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] [expr {$gaps + 1}] [expr {double($step) / $dbu}]]

  define_pdn_grid -name $master_name -voltage_domains CORE -macro -cells $master_name \
    -halo [list $macro_halo $macro_grid_halo_y $macro_halo $macro_grid_halo_y]
  add_pdn_stripe -grid $master_name -layer M5 -width $m5_width \
    -pitch [expr {2.0 * $step / $dbu}] -spacing [expr {double($step - $width) / $dbu}] \
    -offset [expr {double($offset) / $dbu}]
  add_pdn_connect -grid $master_name -layers {M4 M5}
  add_pdn_connect -grid $master_name -layers {M5 M6}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# SAVE
write_db $results/$design_name.odb
write_def $results/$design_name.def
