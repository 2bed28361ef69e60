# writes the die, the placed instances and their kinds as boxes for layout_picture.py
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    if {[string match fake* [$master getName]]} {
      set kind macro
    } else {
      set kind block
    }
  } elseif {[$master isFiller] || [$master isEndCap]} {
    continue
  } elseif {[$master isSequential]} {
    set kind flop
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
