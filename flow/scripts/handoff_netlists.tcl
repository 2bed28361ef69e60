source flow/scripts/open.tcl
open_stage final

# fill, decap and tap cells have no logic
set physical {}
set physical_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr physical_count
    if {[$master getName] ni $physical} {
      lappend physical [$master getName]
    }
  }
}
if {$physical_count == 0} {
  error "no fill, decap or tap cell in $build/final.odb"
}
set total [llength [[ord::get_db_block] getInsts]]
puts "netlists: $total instances, $physical_count of them fill, decap and tap cells of [llength $physical] masters"

set out $::env(OUT)
write_verilog -remove_cells $physical $out/$top.v
write_verilog -include_pwr_gnd $out/${top}_physical.v
