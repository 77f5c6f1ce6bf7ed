source [file join [file dirname [info script]] settings.tcl]
set views $::env(VIEWS)
set mode $::env(MODE)
set corners $::env(CORNERS)
set read "sdc_$mode"

# STANDING ALONE
set sdc $views/${design_name}_$mode.sdc
set file [open $sdc]
set text [read $file]
close $file
set outside [regexp -all -line -inline {^\s*(source|read_\w+)\M.*$} $text]
if {[llength $outside] > 0} {
  error "$sdc reads other files: [lindex $outside 0]"
}

# KIT AND MACROS
define_corners {*}$corners
foreach corner $corners {
  if {$corner eq "typical"} {
    set libs [string map {_SS_ _TT_} $slow_libs]
  } else {
    set libs [set ${corner}_libs]
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}

# NETLIST
read_verilog $views/$design_name.v
link_design $design_name
set instances [get_cells *]
set unmodelled {}
foreach instance $instances {
  if {[get_property $instance is_hierarchical] || [$instance liberty_cell] eq "NULL"} {
    dict incr unmodelled [get_property $instance ref_name]
  }
}
set expected [concat $filler_cells $tap_master]
set strange [lmap master [dict keys $unmodelled] {expr {$master in $expected ? [continue] : $master}}]

# PARASITICS
foreach corner $corners {
  read_spef -corner $corner $views/${design_name}_$corner.spef
}

# CONSTRAINTS
read_sdc $sdc

# CHECKS
proc worst_slack {limit corner} {
  sta::redirect_string_begin
  report_checks -path_delay $limit -scenes $corner -format end -digits 1 -group_path_count 1
  set report [sta::redirect_string_end]
  set slacks [lmap {match slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)\s*$} $report] {set slack}]
  if {$slacks eq ""} {
    error "no $limit path at $corner"
  }
  return [tcl::mathfunc::min {*}$slacks]
}
set setup [lmap corner $corners {string cat "$corner " [worst_slack max $corner]}]
set hold [lmap corner $corners {string cat "$corner " [worst_slack min $corner]}]

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock
set report [sta::redirect_string_end]
set listed 0
foreach line [split $report "\n"] {
  if {![string match " *" $line]} {
    set listed 0
    puts $line
  } elseif {[incr listed] <= 20} {
    puts $line
  }
}
# The timer writes "There is 1 ..." for a single pin, so both forms are read,
# and a warning that neither pattern reads stops the check
set counts {unconstrained 0 no_input_delay 0 no_clock 0}
foreach line [regexp -all -inline -line {^Warning: There .*$} $report] {
  set known 0
  foreach {key pattern} {
    unconstrained {There (?:is|are) (\d+) unconstrained endpoints?\.}
    no_input_delay {There (?:is|are) (\d+) input ports? missing set_input_delay\.}
    no_clock {There (?:is|are) (\d+) unclocked register/latch pins?\.}
  } {
    if {[regexp $pattern $line -> count]} {
      dict set counts $key $count
      set known 1
    }
  }
  if {!$known} {
    error "check_setup line not read: $line"
  }
}

puts [format "READ %s netlist %d instances, %d without a timing model (%s), SPEF at %s" $read [llength $instances] \
  [tcl::mathop::+ 0 {*}[dict values $unmodelled]] [join [dict keys $unmodelled] { }] [join $corners {, }]]
puts [format "READ %s setup slack %s; hold slack %s ps; unconstrained endpoints %d, unclocked register pins %d,\
  inputs without delay %d" $read [join $setup {, }] [join $hold {, }] [dict get $counts unconstrained] \
  [dict get $counts no_clock] [dict get $counts no_input_delay]]

if {[llength $strange] > 0} {
  error "instances of [join $strange { }] have no timing model"
}
if {[dict get $counts unconstrained] > 0} {
  error "[dict get $counts unconstrained] endpoints are unconstrained in $mode mode"
}
