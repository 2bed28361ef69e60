# usage: LEVEL=prf_bank BUILD_DIR=build/prf_bank ODB=IN.odb PREFIX=OUT [BUFFERS=8]
#   openroad -exit tests/cases/shift_skew_delay.tcl
# Puts a chain of buffers in front of the clock pin of one scan flop, and
# writes the netlist and a SPEF estimated from placement as OUT.v and OUT.spef.
source flow/scripts/open.tcl
read_libraries
read_db $::env(ODB)
set_parasitics

set flops [lsort [lmap inst [get_cells -filter "ref_name =~ SDFH*" *] {get_full_name $inst}]]
set flop [lindex $flops 0]
set pin [get_pins $flop/CLK]
set box [[sta::sta_to_db_inst [get_cells $flop]] getBBox]
set location [list [microns [$box xMin]] [microns [$box yMin]]]
set buffers [expr {[info exists ::env(BUFFERS)] ? $::env(BUFFERS) : 8}]
for {set index 0} {$index < $buffers} {incr index} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $location \
    -buffer_name skew_delay$index -net_name skew_delay_net$index
}
puts "$buffers buffers in front of $flop/CLK"

set physical [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]
write_verilog -remove_cells [lsort -unique [lsearch -all -inline -regexp $physical {^(TAPCELL|FILLER|DECAP)}]] $::env(PREFIX).v
estimate_parasitics -placement -spef_file $::env(PREFIX).spef
