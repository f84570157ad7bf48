include = "signoff/exseq_slice.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/9_final.def"
gds = "build/flow/9_final.gds"

# MODES
[[mode]]
name = "func_140"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "7.143" }   # 140 MHz grade, the one the layout closes to

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "8.474" }   # 118 MHz grade

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
