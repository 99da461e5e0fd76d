# Pins of one level's Liberty views
set level $::env(LEVEL)
set result [open $::env(RESULT_FILE) w]

foreach file $::env(LIB_FILES) {
  puts "MARK read begin $file"
  set before [get_libs -quiet *]
  if {[catch {read_liberty $file} message]} {
    puts "Error: $message"
  }
  puts "MARK read end $file"
  set cell ""
  foreach library [get_libs -quiet *] {
    if {$library ni $before} {
      set cell [$library find_liberty_cell $level]
    }
  }
  if {$cell eq "" || $cell eq "NULL"} {
    puts $result "missing $file"
    continue
  }

  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    set bits [get_name $port]
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [get_name [$members next]]
      }
      $members finish
    }
    puts $result "pin $file [get_name $port] [get_property $port direction] [llength $bits] [join $bits]"
  }
  $ports finish
}
puts $result done
close $result
