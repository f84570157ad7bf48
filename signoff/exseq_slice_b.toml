include = ["signoff/exseq_slice_b.limits.toml", "signoff/exseq_slice.limits.toml"]
design = "design.json"
patience = 3

[vars]
build = "build/eco_b"

[files]
synth = "$build/start/synth.v"
def = "$build/9_final.def"
gds = "$build/9_final.gds"

# MODES
[[mode]]
name = "func_140"
sdc = ["constraints/b/func.sdc"]
vars = { CORE_PERIOD_NS = "7.143" }   # 140 MHz grade, the one the layout closes to

[[mode]]
name = "func"
sdc = ["constraints/b/func.sdc"]
vars = { CORE_PERIOD_NS = "8.474" }   # 118 MHz grade

[[mode]]
name = "shift"
sdc = ["constraints/b/shift.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func_140", "func"]
reason = "both resets assert asynchronously and are released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers to the reset ports, which the tester holds inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_config_sync.config_request", "u_ring.u_config_sync.config_acknowledge",
        "u_ring.u_config_sync.status_request", "u_ring.u_config_sync.status_acknowledge",
        "u_ring.u_config_sync.u_core_reset_seen_sync.second_stage"]
reason = "request and acknowledge of the configuration and status handshakes, and the ring side's run flag"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config_sync.hold_payload", "u_ring.u_config_sync.hold_enable", "u_ring.u_config_sync.hold_fresh",
        "u_ring.u_config_sync.status_hold"]
reason = "held steady from launch until the acknowledge returns; the staging copy loads on the synchronized request"

# FROZEN
# The ECO starts from the routed A layout. The grid's TopMetal1 straps and their vias carry no signal,
# so they are held wire for wire.
[frozen]
start = "$build/start/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]

# GOALS
[[goal]]
figure = "moved_share"             # standard cells moved by the ECO, of all placed
value = "cells_moved / placed_cells"
max = 0.03

[[goal]]
figure = "setup_slack_func_140_slow_1p08V_125C_ns"
min = 0.0

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"           # with 60 ps of hold uncertainty, every mode and corner
min = 0.0
