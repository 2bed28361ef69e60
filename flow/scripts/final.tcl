source flow/scripts/open.tcl
read_libraries
open_stage fill

save_stage final
write_def $build/final.def
write_verilog $build/final.v
extract_routed_parasitics $build/final.spef

# The .lyt names its LEFs relative to the DEF's folder. From anywhere else
# the GDS loses its vias, and KLayout only warns.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $build/klayout.lyt --lef-files {*}$lefs {*}$macro_lefs --reference-dir $build

# KLayout joins a route's last segment to the one before when it is shorter
# than its width, and gives the joined end that segment's zero extension, so
# the GDS lost two M2 end caps that the database has. Those tails are dropped
# from the streamed copy of the DEF, which leaves the geometry unchanged.
exec python3 flow/scripts/def_tails.py $build/final.def $build/final.stream.def >@stdout

# the checkpoint macro has no layout and stays an empty cell
set ::env(GDS_ALLOW_EMPTY) {fake.*}
set gds [lmap vt {R L SL} {format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform $vt}]
if {[info exists macro_gds]} {
  lappend gds {*}$macro_gds
}
set status [catch {exec klayout -zz -rd design_name=$top -rd in_def=$build/final.stream.def -rd in_files=$gds \
  -rd seal_file= -rd layer_map= -rd out_file=$build/final.gds -rd tech_file=$build/klayout.lyt \
  -rm $::env(FLOW_HOME)/util/def2stream.py 2>@1} output]
puts $output
if {$status} {
  error "streaming failed"
}
set misses [regexp -all -inline -line {^Warning: (?:Macro not found in LEF|Cannot determine routing layers|Joining path).*$} $output]
if {[llength $misses] > 0} {
  error "the GDS lost cells or vias, [llength $misses] warnings such as:\n[join [lrange $misses 0 2] \n]"
}
