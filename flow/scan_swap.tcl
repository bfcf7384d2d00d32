# scan flops
# every flip-flop becomes its scan twin, with SCE on the scan_en port. Until the chains are stitched by
# location after global placement, SCD is tied to the flop's own output, which scan_en = 0 ignores.
set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}__unscanned"
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  dict for {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  foreach output {Q Q_N} {
    if {[dict exists $pins $output]} {
      [$twin findITerm SCD] connect [dict get $pins $output]
      break
    }
  }
  if {[[$twin findITerm SCD] getNet] eq "NULL"} {
    [$twin findITerm SCD] connect $scan_enable
  }
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan swap: $swapped flip-flops replaced by scan flip-flops"
