# Probe A1: what lies at the strict antenna deck's gate areas.
# For each point (x y in um, from the deck's report), the instances whose
# outline holds it (fill cells left out) with their input nets, or for an
# SRAM its supply pin shapes within 0.2 um in x. Run from the checkout:
#   BUILD_DIR=... POINTS="2218.07 1807.0 850.76 666.1" \
#   openroad -no_init -exit runs/a1_antenna_sites.tcl
read_db $::env(BUILD_DIR)/9_final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set found 0
foreach {x y} $::env(POINTS) {
  set X [expr { round($x * $dbu) }]
  set Y [expr { round($y * $dbu) }]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { $X < [$box xMin] || $X > [$box xMax] || $Y < [$box yMin] || $Y > [$box yMax] } {
      continue
    }
    set master [$inst getMaster]
    if { [string match sg13g2_fill_* [$master getName]] } {
      continue
    }
    incr found
    if { [$master isBlock] } {
      lassign [$inst getLocation] ox oy
      foreach iterm [$inst getITerms] {
        if { [$iterm getSigType] ni {POWER GROUND} } {
          continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach shape [$mpin getGeometry] {
            set x0 [expr { ([$shape xMin] + $ox) / double($dbu) }]
            set x1 [expr { ([$shape xMax] + $ox) / double($dbu) }]
            if { $x0 <= $x + 0.2 && $x1 >= $x - 0.2 } {
              puts "$x $y: inside [$inst getName] ([$master getName]), supply pin\
 [[$iterm getMTerm] getName] on [[$shape getTechLayer] getName] at x $x0 to $x1 um"
            }
          }
        }
      }
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          set net [$iterm getNet]
          lappend inputs "[[$iterm getMTerm] getName] on [$net getName] ([llength [$net getITerms]] pins)"
        }
      }
      puts "$x $y: [$inst getName] ([$master getName]), inputs [join $inputs {, }]"
    }
  }
}
if { $found == 0 } {
  utl::error FLW 920 "no instance at any point"
}
exit
