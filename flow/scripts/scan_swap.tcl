source flow/scripts/open.tcl
read_libraries
read_verilog $build/1_synth.v
link_design $top
set_dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]

# Flops take the scan enable that the hardened blocks get, where there are
# any, so that the whole level shifts on one net. Otherwise the port drives it.
set block_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "is_macro"] -filter "name == scan_en"]
if {[llength $block_pins] > 0} {
  set scan_nets [lsort -unique [lmap pin $block_pins {get_full_name [get_nets -of_objects $pin]}]]
  if {[llength $scan_nets] != 1} {
    error "the blocks' scan_en pins are on [llength $scan_nets] nets"
  }
  set scan_enable [$block findNet [lindex $scan_nets 0]]
} else {
  set scan_enable [[$block findBTerm scan_en] getNet]
}
puts "scan swap: scan enable on net [$scan_enable getName]"

proc excluded {name} {
  foreach pattern $::scan_excluded {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# DFFHQN and SDFH differ in their pins, so swapMaster refuses them. Each
# flop is rebuilt under its own name with the connections it had.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} $master -> vt]} {
    continue
  }
  set name [$inst getName]
  if {[excluded $name]} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Synthesis ties SE low on the clock gates that it adds. Each joins the scan
# enable, so that its registers shift, unless its level keeps it out of scan.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [excluded [$inst getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne ""} {
    set driver [$driver getInst]
  }
  if {$driver eq "" || ![string match TIELO* [[$driver getMaster] getName]]} {
    error "[$inst getName]/SE is on [$net getName], neither the scan enable nor a tie-low"
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  lappend ties $driver
  incr gates
}
foreach tie [lsort -unique $ties] {
  set net [[lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "scan swap: $gates clock gates joined the scan enable"

set remaining {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![excluded [$inst getName]]} {
    lappend remaining [$inst getName]
  }
}
puts "scan swap: $swapped flops to SDFHx1, [llength $remaining] other flops left"
if {[llength $remaining] > 0} {
  error "flops without a scan twin: [lrange $remaining 0 9]"
}

save_stage scan
