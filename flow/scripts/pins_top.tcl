source flow/scripts/open.tcl
read_libraries
open_stage floorplan

# north edge in the issue cluster's order, each group's ports together
proc port_group {name} {
  if {[regexp {^rd(\d+)$} $name -> index]} {
    set ports {req_valid req_addr req_ready rsp_valid rsp_data rsp_ready}
  } elseif {[regexp {^wr(\d+)$} $name -> index]} {
    set ports {valid addr data ready}
  } elseif {$name eq "cmd" || $name eq "rsp"} {
    set ports {valid data ready}
  } else {
    return [bus $name]
  }
  set bits {}
  foreach port $ports {
    lappend bits {*}[bus ${name}_$port]
  }
  return $bits
}

set north {}
foreach name $north_groups {
  lappend north {*}[port_group $name]
}

# west edge: resets, test clock and scan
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

# west pins face the band, above bank 0
set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
set bank_height [microns [[[ord::get_db] findMaster prf_bank] getHeight]]
place_edge $north $north_layer north [microns [$core xMin]] [microns [$core xMax]] [microns [$die yMax]]
set west_low [expr {[microns [$core yMin]] + $bank_height + $macro_halo}]
place_edge $west $west_layer west $west_low [microns [$core yMax]] [microns [$die xMin]]

save_stage pins
