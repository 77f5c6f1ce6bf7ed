# CLOCK DOMAIN OF EACH SCAN FLOP
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]
array unset clock_of_net

# Walks back from a clock pin through buffers, muxes and the clock pin of gates to
# the first functional clock port; clk_scan and the mux selects are passed over.
proc clock_source {net depth} {
  global clock_of_net scan_clock_ports
  if {$net eq "NULL" || $depth > 40} {
    return ""
  }
  set key [$net getName]
  if {[info exists clock_of_net($key)]} {
    return $clock_of_net($key)
  }
  set found ""
  foreach bterm [$net getBTerms] {
    if {[lsearch -exact $scan_clock_ports [$bterm getName]] >= 0} {
      set found [$bterm getName]
    }
  }
  if {$found eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        set inputs [list [$inst findITerm CLK]]
      } else {
        set inputs {}
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend inputs $input
          }
        }
      }
      foreach input $inputs {
        if {$input eq "NULL"} {
          continue
        }
        set found [clock_source [$input getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          break
        }
      }
    }
  }
  set clock_of_net($key) $found
  return $found
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match "SDF*" [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# REGIONS OF THE FLOPS
# Flops whose names lost their module are sorted into regions by where they stand
set lookup_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set lookup_east [expr {max($lookup_east, [[$inst getBBox] xMax])}]
  }
}
set core [$block getCoreArea]
set buffer_west [expr {[$core xMax] - round($buffer_width * $dbu_per_um)}]
set control_north [expr {[$core yMin] + round($control_height * $dbu_per_um)}]

proc region_of_flop {inst} {
  global region_cells lookup_east buffer_west control_north
  set module [lindex [split [$inst getName] "./"] 0]
  foreach {region modules} $region_cells {
    if {[lsearch -exact $modules $module] >= 0} {
      return $region
    }
  }
  lassign [$inst getLocation] x y
  if {$x < $lookup_east} {
    return lookup
  } elseif {$x >= $buffer_west} {
    return buffer
  } elseif {$y < $control_north} {
    return control
  }
  return tracker
}

# ORDER BY PLACEMENT
# Inside a region the flops run as a snake over bands of rows
set band [expr {round($scan_band_height * $dbu_per_um)}]
set ordered [dict create]
foreach inst $flops {
  set clock [clock_source [[$inst findITerm CLK] getNet] 0]
  if {$clock eq ""} {
    error "no functional clock reaches [$inst getName]"
  }
  set region [region_of_flop $inst]
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 == 0 ? $x : -$x}]
  dict lappend ordered $clock [list [lsearch $scan_region_order $region] $row $along [$inst getName] $inst]
}

proc split_even {items count} {
  set chains {}
  set total [llength $items]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    lappend chains [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $chains
}

set chains {}
set chain_clocks {}
foreach {clock count} [list [lindex $scan_clock_ports 0] $scan_core_chains [lindex $scan_clock_ports 1] $scan_ring_chains] {
  if {![dict exists $ordered $clock]} {
    error "no scan flop on $clock"
  }
  set sorted {}
  # lsort is stable, so the outermost sort (region) is the main key
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [dict get $ordered $clock]]]] {
    lappend sorted [lindex $item 4]
  }
  foreach chain [split_even $sorted $count] {
    lappend chains $chain
    lappend chain_clocks $clock
  }
}

# A chain may not end on the first stage of a synchronizer
set fixed {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [string match $scan_sync_first_stage [[lindex $chain end] getName]]} {
    set chain [linsert [lrange $chain 0 end-1] $last-1 [lindex $chain end]]
    incr last -1
  }
  if {[string match $scan_sync_first_stage [[lindex $chain end] getName]]} {
    error "chain ends on synchronizer [[lindex $chain end] getName]"
  }
  lappend fixed $chain
}
set chains $fixed

# STITCH
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc tied_off {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set master [[$driver getMaster] getName]
  if {[string match "TIE*" $master]} {
    return 1
  }
  if {[regexp {^(BUF|INV|HB)} $master]} {
    return [tied_off [[$driver findITerm A] getNet]]
  }
  return 0
}

# Removes a net that nothing reads, and the buffers and tie that drove only it
proc remove_unread {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set input [$driver findITerm A]
  set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  odb::dbInst_destroy $driver
  if {$upstream ne "NULL"} {
    remove_unread $upstream
  }
}

set summary [open $results/scan_chains.txt w]
set order [open $results/scan_order.txt w]
set index 0
foreach chain $chains clock $chain_clocks {
  set previous [port_net "$scan_in_port\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]_qn"]
      $output connect $previous
    }
    puts $order "$index [$inst getName]"
  }

  # The scan output was tied low in the netlist: take the port off the tie and hang
  # it on the chain end
  set port [$block findBTerm "$scan_out_port\[$index\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    if {![tied_off $old]} {
      error "$scan_out_port\[$index\] is driven by logic, not by a tie cell"
    }
    $port disconnect
    remove_unread $old
  }
  $port connect $previous
  puts $summary [format "chain %d clock %s length %d first %s last %s" \
    $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $summary
close $order
puts "SCAN stitched [llength $flops] flops into $index chains"
