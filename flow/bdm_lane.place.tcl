# read-data registers at the bank pins
# the histogram banks face each other across the channel, but global placement pulls the lower bank's
# read-data registers south of it, so that each bit runs round the macro. Every register whose D pin is
# driven from a bank's DOUT pin is moved in front of that pin, just outside the keep-out, and detailed
# placement then legalizes it there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {int(10.0 * $dbu)}]

set banks {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_256x32_* [[$inst getMaster] getName]]} {
    lappend banks $inst
  }
}
if {[llength $banks] != 2} {
  error "expected two histogram bank macros, found [llength $banks]"
}

set moved 0
foreach bank $banks {
  set box [$bank getBBox]
  set pins_north [expr {[$bank getOrient] eq "MX"}]
  if {$pins_north} {
    set row [expr {([$box yMax] + $halo - [$core yMin] + $row_height - 1) / $row_height}]
  } else {
    set row [expr {([$box yMin] - $halo - [$core yMin]) / $row_height - 1}]
  }
  set y [expr {[$core yMin] + $row * $row_height}]

  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match *DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin_x [lindex [$iterm getAvgXY] 1]

    # timing-driven placement may already have put a buffer on the way, which moves along
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        set master [$inst getMaster]
        if {[string match sg13g2_buf_* [$master getName]] && [$sink isInputSignal]} {
          lappend nets [[$inst findITerm X] getNet]
        } elseif {![$master isSequential] || [[$sink getMTerm] getName] ne "D"} {
          continue
        }
        $inst setLocation [expr {$pin_x - [$master getWidth] / 2}] $y
        $inst setPlacementStatus PLACED
        incr moved
      }
    }
  }
}
puts "read-data registers and their buffers moved to the bank pins: $moved"

source [file join [file dirname [info script]] scan_enable.tcl]
