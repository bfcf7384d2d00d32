# environment: CHECK_LEVEL, CHECK_ODB, CHECK_LIBS (slow corner, the lane view at the top)
source [file dirname [info script]]/port_registers.tcl
set level $::env(CHECK_LEVEL)
foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_ODB)] {
  if {![file readable $file]} {
    puts "FAIL port_gates/$level missing input $file"
    exit 1
  }
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# register clock pins
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] [lindex [split [get_full_name $pin] /] end]
}

# every port register's clock path, back to its source
set ports [port_registers]
if {![dict size $ports]} {
  puts "FAIL port_gates/$level no register drives or captures a port"
  exit 1
}
set gated {}
dict for {name pins} $ports {
  if {![dict exists $clock_pins $name]} {
    puts "FAIL port_gates/$level port register $name has no clock pin"
    exit 1
  }
  set inst [$block findInst $name]
  if {[catch {clock_path [$inst findITerm [dict get $clock_pins $name]]} path]} {
    puts "FAIL port_gates/$level $path"
    exit 1
  }
  foreach step $path {
    lassign $step cell master
    if {[clock_gate [$block findInst $cell]]} {
      lappend gated "$name ([lindex $pins 0]) behind $cell"
    }
  }
}

set ok [expr {![llength $gated]}]
puts [format "%-5s %-28s %d of %d port registers behind a clock gate %s" [expr {$ok ? "PASS" : "FAIL"}] \
  port_gates/$level [llength $gated] [dict size $ports] [lrange $gated 0 4]]
exit [expr {$ok ? 0 : 1}]
