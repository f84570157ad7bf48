include = "signoff/exseq_slice_f.limits.toml"
design = "build/f_rtl/design.json"
patience = 3

[vars]
build = "build/f"

[files]
synth = "$build/synth/synth.v"
def = "$build/9_final.def"
gds = "$build/9_final.gds"

# MODES
[[mode]]
name = "func_150"
sdc = ["constraints/f/func_150.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/f/shift.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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
modes = ["func_150"]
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
