# timing views of the placed lane
# the views carry only the clock, because the top applies its own drivers, loads and derates to the lane's
# arcs, and a driving cell here would be counted into every arc a second time.
create_clock -name clk -period 7.142 [get_ports clk]
