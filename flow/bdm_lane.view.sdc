# timing views of the placed lane
# the views carry only the clock, because the top applies its own drivers, loads and derates to the lane's
# arcs, and a driving cell here would be counted into every arc a second time.
# the grade's period: 7.142 ns at 140 MHz, 6.666 ns at 150 MHz. Sign-off and the own checks name it in
# CORE_PERIOD; the layout flow, from synthesis on, is constrained at the 150 MHz grade's 6.666 ns.
if {[info exists ::env(CORE_PERIOD)]} { set core_period $::env(CORE_PERIOD) } else { set core_period 6.666 }
create_clock -name clk -period $core_period [get_ports clk]
