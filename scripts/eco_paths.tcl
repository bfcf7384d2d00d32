# environment: PATHS_NETLIST, PATHS_LIBS (one corner), PATHS_SPEF, PATHS_SDC, PATHS_NETS (the new nets),
# PATHS_LABEL
# worst setup and hold path through each new net of a metal change, one mode, corner and grade a session
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PATHS_NETLIST)
link_design bdm_top
read_spef $::env(PATHS_SPEF)
read_sdc $::env(PATHS_SDC)

set worst_setup ""
set worst_hold ""
foreach name $::env(PATHS_NETS) {
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    puts "FAIL eco paths: no net $name"
    exit 1
  }
  foreach {kind delay} {setup max hold min} {
    set path [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
    if {[llength $path] == 0} {
      puts "FAIL eco paths: no $kind path through $name"
      exit 1
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "eco paths %s %-5s %-32s %8.3f ns  %s -> %s" $::env(PATHS_LABEL) $kind $name $slack $start $end]
    if {$kind eq "setup" && ($worst_setup eq "" || $slack < $worst_setup)} {
      set worst_setup $slack
    }
    if {$kind eq "hold" && ($worst_hold eq "" || $slack < $worst_hold)} {
      set worst_hold $slack
    }
  }
}
puts [format "eco paths %s worst setup %.3f ns, worst hold %.3f ns" $::env(PATHS_LABEL) $worst_setup $worst_hold]
