yosys -import

# helper of the ORFS scripts that the hook calls
proc env_var_exists_and_non_empty {name} {
  return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
}

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)

# kit and macros as black boxes, at the flow's corner and flavours
foreach vt {RVT LVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] kind release
    read_liberty -setattr liberty_cell -lib $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_SS_nldm_$release
  }
}
read_liberty -setattr liberty_cell -lib \
  $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeregfile_64x64.lib

# RTL as ORFS reads it
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $level]
foreach module [tee -q -s result.string select -list-mod =A:liberty_cell] {
  lappend slang_args --blackboxed-module $module
}
if {[env_var_exists_and_non_empty SYNTH_BLACKBOXES]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
  }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

if {$::env(GATES) eq "synth"} {
  source flow/scripts/synth_clock_gates.tcl
}
opt_clean -purge

# Hold multiplexers are folded into enables with the hook's own passes, so
# that a register left ungated shows an EN input here, and a register counts
# the same with and without the hook.
yosys proc
opt -nosdff
dffunmap -srst-only
opt_dff -nosdff

flatten
opt_clean
select $level
write_json -selected -noscopeinfo $::env(JSON)
