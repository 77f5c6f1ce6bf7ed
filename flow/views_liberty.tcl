source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS)
set corner $::env(CORNER)
set final_dir $::env(FINAL_DIR)

# LIBRARIES AND PARASITICS OF THE CORNER
# The typical corner takes the slow list at TT, so its threshold flavours
# follow the slow list. The kit has one set of extraction rules, so every
# corner reads the same parasitics, which views.mk compares before copying.
if {$corner eq "typical"} {
  set libs {}
  foreach lib $slow_libs {
    set typical [string map {_SS_ _TT_} $lib]
    if {$typical eq $lib && [string match *asap7sc7p5t_* $lib]} {
      error "$lib names no SS corner to take at TT"
    }
    if {![file exists $typical]} {
      error "$typical is not in the kit"
    }
    lappend libs $typical
  }
} elseif {$corner in $corners} {
  set libs [set ${corner}_libs]
} else {
  error "corner $corner is neither typical nor one of $corners"
}

# READ
# Only this corner is loaded. With both corners in one session the fast view
# took slow-corner figures (the minimum period of clk_core, 829 ps for 557),
# and can take the slow clock-to-output, which hides hold misses at the top.
define_corners $corner
foreach lib $libs {
  read_liberty -corner $corner $lib
}
read_db $final_dir/$design_name.odb
read_spef -corner $corner $results/${design_name}_$corner.spef

# CONSTRAINTS OF THE MAIN MODE
# The model counts the driving cell of the clock port into every arc (about
# 25 ps), so it is timed from a copy of the mode's SDC without set_driving_cell.
# The data ports lose theirs too, because the model's arcs take the input slew
# as an index and the top times its own drivers.
lassign $mode_sdc mode sdc
set source [open $sdc]
set lines [split [read $source] "\n"]
close $source
file mkdir $results/run
set model_sdc $results/run/${mode}_model.sdc
set copy [open $model_sdc w]
set dropped 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    if {[string index [string trimright $line] end] eq "\\"} {
      error "$sdc: set_driving_cell continues on the next line, which the copy cannot drop"
    }
    incr dropped
    continue
  }
  puts $copy $line
}
close $copy
puts "VIEW $corner timed from $sdc less $dropped set_driving_cell lines"

set ::clock_tree_built 1
source $model_sdc
set_propagated_clock [all_clocks]

# A driving cell set where the copy cannot see it, such as in a file that the
# SDC sources, still reaches the model, so the constraints as read must hold none
set read_back $results/run/${mode}_model_${corner}_read.sdc
write_sdc -digits 3 $read_back
set file [open $read_back]
set driven [regexp -all -line -inline {^set_driving_cell .*$} [read $file]]
close $file
if {[llength $driven] > 0} {
  error "$sdc: [llength $driven] ports keep a driving cell in the model's constraints, first: [lindex $driven 0]"
}

# TIMING MODEL
write_timing_model -corner $corner -library_name ${design_name}_$corner -cell_name $design_name \
  $results/${design_name}_$corner.lib
