yosys -import

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set lanes [env_or LANES 2]
set build [env_or BUILD_DIR build/ebla_dds]
set kit [env_or KIT_DIR build/ebla_dds/kit]
set reports $build/reports
file mkdir $build $reports

source $kit/kit.tcl
set cell_lib [lindex $::kit_lib_slow 0]

# kit cells and the SRAM as black boxes
foreach lib $::kit_lib_slow {
  read_liberty -lib $lib
}

# design.json holds the file list
set design [exec python3 -c {import json; d = json.load(open("design.json")); print(d["top"]); print(" ".join(d["files"]))}]
set top [lindex [split $design \n] 0]
set files [lindex [split $design \n] 1]
read_slang --top $top -G LANES=$lanes --ignore-assertions {*}$files
hierarchy -check -top $top

# registers whose wires carry keep stay apart, which synthesis would merge
yosys proc
setattr -set keep 1 a:keep w:* %i %ci1 c:* %i

# generic synthesis, flat
synth -top $top -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print
select -assert-none t:\$_DLATCH* t:\$_SR_* t:\$*latch* t:\$sr

# flip-flops keep the names of the registers they hold
splitnets
yosys rename -wire t:*DFF*
opt -purge

# flip-flops and logic at the slow corner
set dont_use {}
foreach cell [concat $::kit_dont_use $::kit_cells_hold] {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 0.006"
close $constraints
abc -script [file dirname [info script]]/abc.script -liberty $cell_lib {*}$dont_use -constr $build/abc.constr
splitnets
opt_clean -purge

# ABC's buffers are removed, because placement sizes the drive of each net
# from its real wire load.
set buffers [open $build/buffers.v w]
set liberty [open $cell_lib]
set names [regexp -all -inline {cell\s*\(\s*"?(sg13g2_buf_[0-9]+)"?\s*\)} [read $liberty]]
close $liberty
foreach {match cell} $names {
  puts $buffers "(* techmap_celltype = \"$cell\" *)"
  puts $buffers "module remove_$cell (input A, output X);"
  puts $buffers "  assign X = A;"
  puts $buffers "endmodule"
}
close $buffers
techmap -map $build/buffers.v
opt_clean -purge

# constants and feed-throughs
hilomap -singleton -hicell {*}$::kit_tie_hi -locell {*}$::kit_tie_lo
insbuf -buf sg13g2_buf_1 A X
select -assert-none t:sg13g2_dlh* t:sg13g2_dll*

check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# reports
set stat_libs {}
foreach lib $::kit_lib_slow {
  lappend stat_libs -liberty $lib
}
set sections [list \
  "all cells" "*" \
  "standard cells" "t:sg13g2_*" \
  "standard cells without buffers and ties" "t:sg13g2_* t:sg13g2_buf_* %d t:sg13g2_tie* %d" \
  "flip-flops" "t:sg13g2_*df*" \
  "macros" "t:RM_IHPSG13_*" \
]
set report [open $reports/synth_stat.txt w]
puts $report "LANES $lanes"
foreach {title selection} $sections {
  set text [tee -q -s result.string stat {*}$stat_libs {*}$selection]
  if {![regexp {(\d+)\s+[\d.E+-]*\s*cells} $text -> count] || ![regexp {Chip area for (?:top )?module '[^']*': ([\d.]+)} $text -> area]} {
    error "no cell count or area in the statistics of $title"
  }
  puts $report [format "%-42s %8d cells %14.1f um2" $title $count $area]
}
close $report
tee -o $reports/synth_cells.txt stat {*}$stat_libs
