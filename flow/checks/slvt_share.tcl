read_db $::env(ODB)
set block [ord::get_db_block]

# instances by master, with the master's LEF class
set counts [dict create]
set classes [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr counts [$master getName]
  dict set classes [$master getName] [$master getType]
}

puts "slvt_share: level [$block getName]"
dict for {name count} $counts {
  puts "slvt_share: master $name [dict get $classes $name] $count"
}
