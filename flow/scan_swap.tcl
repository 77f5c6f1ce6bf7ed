# SWAP FLOPS FOR SCAN FLOPS
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set name [$master getName]
  if {[string match "SDF*" $name] || [string match "ICG*" $name]} {
    continue
  }
  set scan [scan_master $name]
  if {$scan eq "" || $scan eq "NULL"} {
    lappend unswapped "[$inst getName] ($name)"
    continue
  }
  # The scan twin has more pins, so the flop is made anew under its own name
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "SCAN swapped $swapped flops to scan flops"
if {[llength $unswapped] > 0} {
  error "flops without a scan twin: [lrange $unswapped 0 20]"
}
