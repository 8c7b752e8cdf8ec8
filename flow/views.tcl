# With several corners loaded, the fast model takes the slow corner's clock to
# output, so each session writes the Liberty view of one corner.
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 96 "Liberty views are written one corner a session, not for $::env(CORNERS)"
}
set corner $::env(CORNERS)

source flow/common.tcl

set views $build/views
file mkdir $views
read_db $build/9_final.odb

# functional mode
set ::clock_tree_built 1
set ::SIGNOFF_MODE func

# write_timing_model counts a port's driving cell into every arc, so the
# constraints are read without them. The chip's own drivers are timed at its level.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } { }
read_constraints
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell

# A port load set after the parasitics are read stays in the port's net when
# the model sets the loads aside, so the parasitics come after the constraints.
read_spef $build/9_final_$corner.spef

set liberty $views/$::env(DESIGN)_$corner.lib
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $liberty

# supply pins
# The model lists the supply ports as plain inputs. They are rewritten as
# supply pins at the corner's voltage, so that a chip netlist without supplies
# leaves no input of the block open.
set file [open $liberty]
set text [read $file]
close $file
regexp {nom_voltage\s*:\s*([\d.]+);} $text -> voltage
set maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if { $type ni {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set level [expr { $type eq "POWER" ? $voltage : 0.0 }]
  append maps "  voltage_map ($name, $level);\n"
  set supply "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : primary_[string tolower $type];\n    }"
  if { [regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text $supply text] != 1 } {
    utl::error FLW 97 "no pin $name in $liberty"
  }
}
regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1$maps" text
set file [open $liberty w]
puts -nonewline $file $text
close $file
utl::info FLW 95 "$corner Liberty view in $views"
