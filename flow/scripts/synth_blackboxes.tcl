# slang gives a black box instance the module's local parameters, which
# openroad's Verilog reader cannot take, so they are dropped here
foreach module $::env(SYNTH_BLACKBOXES) {
  set text [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $text] {
    setparam -unset $name t:$module
  }
}
