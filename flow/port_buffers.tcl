# port buffers at the pins
# placement pulls each port's buffer to its loads, up to 1.3 mm from the pin, and the wire from the pin to
# the buffer then stands in the timing view as pin capacitance (up to 0.18 pF), which slows the top's
# driver where flat timing sees a wire inside the lane. Each port's buffer is moved to the row in front
# of its pin, and the net from pin to buffer is kept from the later repairs, which would otherwise
# buffer it anew away from the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [$row_site getHeight]
set site_width [$row_site getWidth]
set port_master [[ord::get_db] findMaster sg13g2_buf_4]

# the buffer that buffer_ports put on a port, or "" where the port's net has anything else on it
proc port_buffer {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

set moved 0
set inserted {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    continue
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]

  # a port without one gets a buffer of its own: scan_en, whose tree is built at its loads, and a port
  # whose buffer the repair turned into a pair of inverters
  set buffer [port_buffer $net]
  if {$buffer eq ""} {
    set buffer [odb::dbInst_create $block $port_master "port_[regsub -all {[^A-Za-z0-9_]} $name _]"]
    set inner [odb::dbNet_create $block "[$buffer getName]_net"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm [expr {$input ? "X" : "A"}]] connect $inner
    [$buffer findITerm [expr {$input ? "A" : "X"}]] connect $net
    lappend inserted $name
  }

  # in front of the pin, on the nearest row and site
  set box [$bterm getBBox]
  set master [$buffer getMaster]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - $row_height / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
  set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch 1
  incr moved
}
global_connect

# input buffers sized for the wire to their loads
# a buffer of the smallest size would drive up to 1.3 mm from the pin with a 0.7 ns edge, so each is made
# larger until its output edge is at most 0.25 ns.
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
estimate_parasitics -placement
set resized 0
foreach port [all_inputs -no_clocks] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL" || ![$net isDoNotTouch]} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  set output [get_pins [$buffer getName]/X]
  set size [lsearch -exact $sizes [[$buffer getMaster] getName]]
  while {[get_property $output slew_max] > 0.25 && $size >= 0 && $size < [llength $sizes] - 1} {
    incr size
    replace_cell [$buffer getName] [lindex $sizes $size]
    incr resized
  }
}
puts "port buffers: $moved placed at their pins, [llength $inserted] added ([join $inserted { }]), $resized size steps"
