# usage: ODB=IN.odb OUTPUT=OUT.odb [SHARE=0.5] openroad -exit tests/cases/ir_thin_grid.tcl
# Removes the M5 supply straps over a band in the middle of the die, SHARE
# of its width, with the via stacks that join them to the rails and to M6,
# on both supply nets.
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set share [expr {[info exists ::env(SHARE)] ? $::env(SHARE) : 0.5}]
set low [expr {round([$die xMin] + [$die dx] * (1 - $share) / 2)}]
set high [expr {round([$die xMin] + [$die dx] * (1 + $share) / 2)}]
set strap_layers {M3 M4 M5}

set doomed {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$x < $low || $x > $high} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]
        if {$layer in {M2 M3 M4 M5}} {
          lappend doomed $box
        }
      } elseif {[[$box getTechLayer] getName] in $strap_layers} {
        lappend doomed $box
      }
    }
  }
}
foreach box $doomed {
  odb::dbSBox_destroy $box
}
puts "removed [llength $doomed] strap and via shapes between x = [expr {$low / 1000.0}] and [expr {$high / 1000.0}] um"
write_db $::env(OUTPUT)
