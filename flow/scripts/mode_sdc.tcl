# The SDC files that the level's sign-off configuration reads in a mode after
# its first, which the caller has read as $::env(SDC): the top's scan modes
# read constraints/prf_scan_gates.sdc there. Returns the files read.
proc read_mode_sdcs {config mode} {
  set files [split [string trim [exec python3 flow/scripts/mode_sdc.py $config $mode]] \n]
  foreach sdc [lrange $files 1 end] {
    read_sdc $sdc
  }
  return [lrange $files 1 end]
}
