# Registers of the loaded level that capture one of its functional inputs or drive one of its functional
# outputs, lane pins included at the top, as a dict of instance name to the pins that made it one. Clock
# and scan pins are left out, and reset inputs too, because a reset reaches every register.
proc port_registers {} {
  set block [ord::get_db_block]
  set clocks {clk pclk tck}
  set resets {rst_n presetn trst_n}
  set scan {scan_en scan_mode scan_in* scan_out*}

  set registers {}
  foreach cell [all_registers -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![clock_gate $inst]} {
      dict set registers [get_full_name $cell] 1
    }
  }

  # level ports, then the pins of the lanes at the top
  set captured {}
  set driven {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[name_in $name [concat $clocks $scan]]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      if {![name_in $name $resets]} {
        lappend captured $port
      }
    } else {
      lappend driven $port
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_lane* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && ![name_in $name [concat $clocks $scan]]} {
        lappend driven [get_pins [$inst getName]/$name]
      } elseif {[$iterm isOutputSignal] && ![name_in $name $scan]} {
        lappend captured [get_pins [$inst getName]/$name]
      }
    }
  }

  set found {}
  foreach pin $captured {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      set name [get_full_name [$end instance]]
      if {[dict exists $registers $name]} {
        dict lappend found $name [get_full_name $pin]
      }
    }
  }
  foreach pin $driven {
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[get_property $start direction] eq "input"} {
        set name [get_full_name [$start instance]]
        if {[dict exists $registers $name]} {
          dict lappend found $name [get_full_name $pin]
        }
      }
    }
  }
  return $found
}

proc name_in {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# a clock gate is the kit's latch gate, or the cell inside the clock-gate wrapper
proc clock_gate {inst} {
  expr {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]] ||
        ([string match *u_cell [$inst getName]] && [$inst findITerm GCLK] ne "NULL")}
}

# Clock path of a register clock pin back to its source, as a list of {instance master} from the pin up;
# buffers and inverters pass, a clock gate passes through its CLK pin. Any other cell on the way is an
# error, because the path cannot be judged.
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return $path
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    lappend path [list [$inst getName] [$master getName]]
    if {[llength $path] > 100} {
      error "clock path of [[$iterm getInst] getName] runs over 100 cells"
    }
    if {[clock_gate $inst]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs $other
      }
    }
    if {[llength $inputs] != 1} {
      error "clock path of [[$iterm getInst] getName] passes [$inst getName] ([$master getName]), which is no buffer, inverter or clock gate"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $path
}
