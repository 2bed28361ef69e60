set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set out $::env(OUT)

# kit at one corner
foreach vt {RVT LVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] kind release
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$release
  }
}

# the macros have only a typical view, which the SDC derates
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# one bank netlist under every bank instance
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design prf

set banks [get_cells -quiet -filter "ref_name == prf_bank" *]
if {[llength $banks] == 0} {
  error "$::env(TOP_NETLIST) has no instance of prf_bank"
}
puts "flat_timing: banks [lsort [lmap bank $banks {get_full_name $bank}]]"

set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
read_sdc $::env(SDC)

# The bank's macros have only a typical view too. Their derate is in the
# bank's SDC, which is not read here, so it is repeated.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Parasitics come after the SDC, because a port load set after read_spef is
# not timed until the SPEF is read again.
if {$::env(TOP_SPEF) ne ""} {
  sta::redirect_string_begin
  read_spef $::env(TOP_SPEF)
  foreach bank $banks {
    read_spef -path [get_full_name $bank] $::env(BANK_SPEF)
  }
  set text [sta::redirect_string_end]

  # a name that the SPEF and the netlist spell differently leaves its net without parasitics
  set misses [regexp -all -inline -line {^.*not found.*$} $text]
  if {[llength $misses] > 0} {
    error "[llength $misses] SPEF names are not in the netlists, such as: [lindex $misses 0]"
  }
  report_parasitic_annotation
}

proc worst {side} {
  set slack [sta::worst_slack_cmd $side]
  if {$slack > 1e20} {
    return none
  }
  return [format %.1f [sta::time_sta_ui $slack]]
}

set name ${mode}_$corner
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/$name.max.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/$name.min.rpt
puts "flat_timing: $mode $corner setup [worst max] hold [worst min]"
