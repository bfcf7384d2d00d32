# revision bits
# the tie fanout repair gives every load of a tie cell a cell of its own and removes the first, so each
# revision bit is held to its one tie cell and one net before it runs.
set block [ord::get_db_block]
set held 0
foreach inst [$block getInsts] {
  if {![string match "u_revision.*" [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
  $inst setDoNotTouch 1
  incr held
}
if {$held != 8} {
  error "expected eight revision tie cells, found $held"
}
puts "revision: $held tie cells and their nets held"
