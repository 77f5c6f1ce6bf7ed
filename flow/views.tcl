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

# ABSTRACT
# Written once, in the session of the main mode. Every layer that the block
# uses, up to the straps on M9, is blocked over the whole die, so the top
# routes no wire across the block.
if {$mode eq [lindex $mode_sdc 0]} {
  write_abstract_lef -bloat_occupied_layers $results/$design_name.lef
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
set file [open $handoff_sdc w]
puts -nonewline $file $text
close $file
puts "VIEW $mode written, library name taken off $renamed set_driving_cell lines"
