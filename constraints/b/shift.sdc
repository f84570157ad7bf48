source constraints/shift.sdc

# B STEPPING
# Extended-temperature qualification asks for 20 ps more hold margin on every clock.
set_clock_uncertainty -hold 0.06 [get_clocks {clk_core clk_ring}]
# Extended-temperature qualification cuts the transition limit on core nets to 0.8 ns.
set_max_transition 0.8 [current_design]
