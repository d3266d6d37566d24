include = "signoff/cdeq_slice.limits.toml"
design = "designs/cdeq_slice.json"
patience = 4

# Tile views: the routed tile's, or the placed tile's for an early run
[vars]
tile_views = "build/tile/views"

[files]
synth = "build/slice/synth.v"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cdeq_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdeq_slice_shift.sdc"]

# Lane tile, hardened
[[macro]]
name = "cdeq_tile"
lef = "$tile_views/cdeq_tile.lef"
lib = { slow = "$tile_views/cdeq_tile_ss.lib", typical = "$tile_views/cdeq_tile_tt.lib", fast = "$tile_views/cdeq_tile_ff.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset port feeds only its own two-flop reset synchronizer"

# Handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.swap_req", "u_config.swap_ack", "u_config.core_reset_flag", "u_reg_port.u_reset_flag_sync.stage2_q", "u_core_reset_sync.stage2_q"]
reason = "swap request and acknowledge, core reset flag and its echo, and the core reset level for STATUS are levels held until the other side answers"

# Shadow bank copy
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.shadow_*"]
reason = "the shadow bank is held while a swap is pending, and the staging load is enabled by the synchronized swap request"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the slice's own flops to scan flops and stitches its five chains after synthesis"
