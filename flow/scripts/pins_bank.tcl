source flow/scripts/open.tcl
read_libraries
open_stage floorplan

# north edge: the data buses interleaved by bit, so each bit slice of the
# entry array has its four pins above it, and the control ports in the middle
set data_buses {wr_data rdp0_data rdp1_data mnt_swap_data}
set control_ports {rst_n bist_en bist_clear bist_we bist_re bist_addr bist_wdata bist_expect bist_fail
  mnt_ckpt mnt_abort mnt_spill_slot mnt_restore mnt_swap_out mnt_thread mnt_restore_slot
  mnt_spill_busy mnt_restore_busy mnt_restore_wait mnt_swap_valid
  wr_valid wr_entry rdp0_valid rdp0_entry rdp1_valid rdp1_entry}

set slices {}
foreach name $data_buses {
  lappend slices [bus $name]
}
set width [llength [lindex $slices 0]]
set half [expr {$width / 2}]
set north {}
for {set bit 0} {$bit < $half} {incr bit} {
  foreach slice $slices {
    lappend north [lindex $slice $bit]
  }
}
foreach name $control_ports {
  lappend north {*}[bus $name]
}
for {set bit $half} {$bit < $width} {incr bit} {
  foreach slice $slices {
    lappend north [lindex $slice $bit]
  }
}

# west edge, above the west macro
set west {}
foreach name $west_ports {
  lappend west {*}[bus $name]
}

set placed [concat $north $west]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "port [$bterm getName] has no place on the edge"
  }
}

set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
place_edge $north $north_layer north [microns [$core xMin]] [microns [$core xMax]] [microns [$die yMax]]
set macro_height [microns [[[lindex [macros] 0] getMaster] getHeight]]
set west_low [expr {[microns [$core yMin]] + $macro_height + $macro_halo}]
place_edge $west $west_layer west $west_low [microns [$core yMax]] [microns [$die xMin]]

save_stage pins
