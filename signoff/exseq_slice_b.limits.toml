kind = "block"
kit = "ihp-sg13g2"

# The locked limits set max_slew_ns, which no include may change, so the B stepping's 0.8 ns binds
# through set_max_transition in its own constraints, which the electrical check reads.

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func_140"]
period_ns = 7.143                  # 140 MHz grade at slow, 1.08 V, 125 C
uncertainty_ns = [0.06, 0.25]      # hold margin of the extended-temperature qualification

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.474                  # 118 MHz at slow, 1.08 V, 125 C
uncertainty_ns = [0.06, 0.25]      # hold margin of the extended-temperature qualification

[[timing.clock]]
name = "clk_ring"
modes = ["func", "func_140"]
period_ns = 50.0                   # register ring, 20 MHz, asynchronous to the core
uncertainty_ns = [0.06, 1.0]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift, 25 MHz
uncertainty_ns = [0.06, 0.25]
