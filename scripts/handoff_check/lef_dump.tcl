# Abstract of one level as an integrator reads it, written out as plain lines for the comparison
set level $::env(LEVEL)
read_lef $::env(TECH_LEF)
read_lef $::env(LEF_FILE)

set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "$::env(LEF_FILE) has no macro $level"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc microns {value} {
  format %.4f [expr {double($value) / $::dbu}]
}
proc box_line {box} {
  set layer [$box getTechLayer]
  set name [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
  list $name [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

set out [open $::env(DUMP_FILE) w]
puts $out "class [$master getType]"
puts $out "size [microns [$master getWidth]] [microns [$master getHeight]]"
puts $out "origin [join [lmap value [$master getOrigin] {microns $value}]]"

# Pins
foreach mterm [$master getMTerms] {
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $out "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [box_line $box]"
      incr shapes
    }
  }
  if {$shapes == 0} {
    puts $out "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] none"
  }
}

# Obstructions
foreach box [$master getObstructions] {
  puts $out "obstruction [box_line $box]"
}
close $out
puts "lef_dump $level: [llength [$master getMTerms]] pins, [llength [$master getObstructions]] obstructions"
