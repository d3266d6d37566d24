include = "signoff/cdeq_slice.limits.toml"
design = "designs/cdeq_slice.json"
patience = 8

# Tile views: the routed tile's, or the placed tile's for an early run
[vars]
tile_views = "build/tile/views"

[files]
synth = "build/slice/synth.v"
odb = "build/slice/5_3_final.odb"
gds = "build/slice/final.gds"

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
gds = "build/tile/final.gds"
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

# Tile scan inputs in functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_lane[*].u_tile.scan_in"]
modes = ["func"]
reason = "chains 0 to 31 run from a scan_in port straight to a tile's scan_in pin; in functional mode the port carries no data and is set false in the SDC, and inside the tile the pin reaches only the first scan flop's SI input, which scan_en held at 0 deselects (the tile's own crossings check passes with that case analysis)"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the slice's own flops to scan flops and stitches its five chains after synthesis"

# Supply sources
# One VDD and one VSS bump every 50 um on each rail, each seen over a 16 um pad
# on its M9 strap. Written by scripts/slice_bump_sources.tcl from the slice's
# power grid database.
[power]
sources.VDD = [
  ["M9", 35.864, 17.000], ["M9", 35.864, 19.000], ["M9", 35.864, 21.000], ["M9", 35.864, 23.000], ["M9", 35.864, 25.000], ["M9", 35.864, 27.000],
  ["M9", 35.864, 29.000], ["M9", 35.864, 31.000], ["M9", 35.864, 33.000], ["M9", 35.864, 67.000], ["M9", 35.864, 69.000], ["M9", 35.864, 71.000],
  ["M9", 35.864, 73.000], ["M9", 35.864, 75.000], ["M9", 35.864, 77.000], ["M9", 35.864, 79.000], ["M9", 35.864, 81.000], ["M9", 35.864, 83.000],
  ["M9", 35.864, 117.000], ["M9", 35.864, 119.000], ["M9", 35.864, 121.000], ["M9", 35.864, 123.000], ["M9", 35.864, 125.000], ["M9", 35.864, 127.000],
  ["M9", 35.864, 129.000], ["M9", 35.864, 131.000], ["M9", 35.864, 133.000], ["M9", 35.864, 167.000], ["M9", 35.864, 169.000], ["M9", 35.864, 171.000],
  ["M9", 35.864, 173.000], ["M9", 35.864, 175.000], ["M9", 35.864, 177.000], ["M9", 35.864, 179.000], ["M9", 35.864, 181.000], ["M9", 35.864, 183.000],
  ["M9", 85.864, 17.000], ["M9", 85.864, 19.000], ["M9", 85.864, 21.000], ["M9", 85.864, 23.000], ["M9", 85.864, 25.000], ["M9", 85.864, 27.000],
  ["M9", 85.864, 29.000], ["M9", 85.864, 31.000], ["M9", 85.864, 33.000], ["M9", 85.864, 67.000], ["M9", 85.864, 69.000], ["M9", 85.864, 71.000],
  ["M9", 85.864, 73.000], ["M9", 85.864, 75.000], ["M9", 85.864, 77.000], ["M9", 85.864, 79.000], ["M9", 85.864, 81.000], ["M9", 85.864, 83.000],
  ["M9", 85.864, 117.000], ["M9", 85.864, 119.000], ["M9", 85.864, 121.000], ["M9", 85.864, 123.000], ["M9", 85.864, 125.000], ["M9", 85.864, 127.000],
  ["M9", 85.864, 129.000], ["M9", 85.864, 131.000], ["M9", 85.864, 133.000], ["M9", 85.864, 167.000], ["M9", 85.864, 169.000], ["M9", 85.864, 171.000],
  ["M9", 85.864, 173.000], ["M9", 85.864, 175.000], ["M9", 85.864, 177.000], ["M9", 85.864, 179.000], ["M9", 85.864, 181.000], ["M9", 85.864, 183.000],
  ["M9", 135.864, 17.000], ["M9", 135.864, 19.000], ["M9", 135.864, 21.000], ["M9", 135.864, 23.000], ["M9", 135.864, 25.000], ["M9", 135.864, 27.000],
  ["M9", 135.864, 29.000], ["M9", 135.864, 31.000], ["M9", 135.864, 33.000], ["M9", 135.864, 67.000], ["M9", 135.864, 69.000], ["M9", 135.864, 71.000],
  ["M9", 135.864, 73.000], ["M9", 135.864, 75.000], ["M9", 135.864, 77.000], ["M9", 135.864, 79.000], ["M9", 135.864, 81.000], ["M9", 135.864, 83.000],
  ["M9", 135.864, 117.000], ["M9", 135.864, 119.000], ["M9", 135.864, 121.000], ["M9", 135.864, 123.000], ["M9", 135.864, 125.000], ["M9", 135.864, 127.000],
  ["M9", 135.864, 129.000], ["M9", 135.864, 131.000], ["M9", 135.864, 133.000], ["M9", 135.864, 167.000], ["M9", 135.864, 169.000], ["M9", 135.864, 171.000],
  ["M9", 135.864, 173.000], ["M9", 135.864, 175.000], ["M9", 135.864, 177.000], ["M9", 135.864, 179.000], ["M9", 135.864, 181.000], ["M9", 135.864, 183.000],
  ["M9", 185.864, 17.000], ["M9", 185.864, 19.000], ["M9", 185.864, 21.000], ["M9", 185.864, 23.000], ["M9", 185.864, 25.000], ["M9", 185.864, 27.000],
  ["M9", 185.864, 29.000], ["M9", 185.864, 31.000], ["M9", 185.864, 33.000], ["M9", 185.864, 67.000], ["M9", 185.864, 69.000], ["M9", 185.864, 71.000],
  ["M9", 185.864, 73.000], ["M9", 185.864, 75.000], ["M9", 185.864, 77.000], ["M9", 185.864, 79.000], ["M9", 185.864, 81.000], ["M9", 185.864, 83.000],
  ["M9", 185.864, 117.000], ["M9", 185.864, 119.000], ["M9", 185.864, 121.000], ["M9", 185.864, 123.000], ["M9", 185.864, 125.000], ["M9", 185.864, 127.000],
  ["M9", 185.864, 129.000], ["M9", 185.864, 131.000], ["M9", 185.864, 133.000], ["M9", 185.864, 167.000], ["M9", 185.864, 169.000], ["M9", 185.864, 171.000],
  ["M9", 185.864, 173.000], ["M9", 185.864, 175.000], ["M9", 185.864, 177.000], ["M9", 185.864, 179.000], ["M9", 185.864, 181.000], ["M9", 185.864, 183.000],
  ["M9", 235.864, 17.000], ["M9", 235.864, 19.000], ["M9", 235.864, 21.000], ["M9", 235.864, 23.000], ["M9", 235.864, 25.000], ["M9", 235.864, 27.000],
  ["M9", 235.864, 29.000], ["M9", 235.864, 31.000], ["M9", 235.864, 33.000], ["M9", 235.864, 67.000], ["M9", 235.864, 69.000], ["M9", 235.864, 71.000],
  ["M9", 235.864, 73.000], ["M9", 235.864, 75.000], ["M9", 235.864, 77.000], ["M9", 235.864, 79.000], ["M9", 235.864, 81.000], ["M9", 235.864, 83.000],
  ["M9", 235.864, 117.000], ["M9", 235.864, 119.000], ["M9", 235.864, 121.000], ["M9", 235.864, 123.000], ["M9", 235.864, 125.000], ["M9", 235.864, 127.000],
  ["M9", 235.864, 129.000], ["M9", 235.864, 131.000], ["M9", 235.864, 133.000], ["M9", 235.864, 167.000], ["M9", 235.864, 169.000], ["M9", 235.864, 171.000],
  ["M9", 235.864, 173.000], ["M9", 235.864, 175.000], ["M9", 235.864, 177.000], ["M9", 235.864, 179.000], ["M9", 235.864, 181.000], ["M9", 235.864, 183.000],
  ["M9", 285.864, 17.000], ["M9", 285.864, 19.000], ["M9", 285.864, 21.000], ["M9", 285.864, 23.000], ["M9", 285.864, 25.000], ["M9", 285.864, 27.000],
  ["M9", 285.864, 29.000], ["M9", 285.864, 31.000], ["M9", 285.864, 33.000], ["M9", 285.864, 67.000], ["M9", 285.864, 69.000], ["M9", 285.864, 71.000],
  ["M9", 285.864, 73.000], ["M9", 285.864, 75.000], ["M9", 285.864, 77.000], ["M9", 285.864, 79.000], ["M9", 285.864, 81.000], ["M9", 285.864, 83.000],
  ["M9", 285.864, 117.000], ["M9", 285.864, 119.000], ["M9", 285.864, 121.000], ["M9", 285.864, 123.000], ["M9", 285.864, 125.000], ["M9", 285.864, 127.000],
  ["M9", 285.864, 129.000], ["M9", 285.864, 131.000], ["M9", 285.864, 133.000], ["M9", 285.864, 167.000], ["M9", 285.864, 169.000], ["M9", 285.864, 171.000],
  ["M9", 285.864, 173.000], ["M9", 285.864, 175.000], ["M9", 285.864, 177.000], ["M9", 285.864, 179.000], ["M9", 285.864, 181.000], ["M9", 285.864, 183.000],
  ["M9", 335.864, 17.000], ["M9", 335.864, 19.000], ["M9", 335.864, 21.000], ["M9", 335.864, 23.000], ["M9", 335.864, 25.000], ["M9", 335.864, 27.000],
  ["M9", 335.864, 29.000], ["M9", 335.864, 31.000], ["M9", 335.864, 33.000], ["M9", 335.864, 67.000], ["M9", 335.864, 69.000], ["M9", 335.864, 71.000],
  ["M9", 335.864, 73.000], ["M9", 335.864, 75.000], ["M9", 335.864, 77.000], ["M9", 335.864, 79.000], ["M9", 335.864, 81.000], ["M9", 335.864, 83.000],
  ["M9", 335.864, 117.000], ["M9", 335.864, 119.000], ["M9", 335.864, 121.000], ["M9", 335.864, 123.000], ["M9", 335.864, 125.000], ["M9", 335.864, 127.000],
  ["M9", 335.864, 129.000], ["M9", 335.864, 131.000], ["M9", 335.864, 133.000], ["M9", 335.864, 167.000], ["M9", 335.864, 169.000], ["M9", 335.864, 171.000],
  ["M9", 335.864, 173.000], ["M9", 335.864, 175.000], ["M9", 335.864, 177.000], ["M9", 335.864, 179.000], ["M9", 335.864, 181.000], ["M9", 335.864, 183.000],
  ["M9", 385.864, 17.000], ["M9", 385.864, 19.000], ["M9", 385.864, 21.000], ["M9", 385.864, 23.000], ["M9", 385.864, 25.000], ["M9", 385.864, 27.000],
  ["M9", 385.864, 29.000], ["M9", 385.864, 31.000], ["M9", 385.864, 33.000], ["M9", 385.864, 67.000], ["M9", 385.864, 69.000], ["M9", 385.864, 71.000],
  ["M9", 385.864, 73.000], ["M9", 385.864, 75.000], ["M9", 385.864, 77.000], ["M9", 385.864, 79.000], ["M9", 385.864, 81.000], ["M9", 385.864, 83.000],
  ["M9", 385.864, 117.000], ["M9", 385.864, 119.000], ["M9", 385.864, 121.000], ["M9", 385.864, 123.000], ["M9", 385.864, 125.000], ["M9", 385.864, 127.000],
  ["M9", 385.864, 129.000], ["M9", 385.864, 131.000], ["M9", 385.864, 133.000], ["M9", 385.864, 167.000], ["M9", 385.864, 169.000], ["M9", 385.864, 171.000],
  ["M9", 385.864, 173.000], ["M9", 385.864, 175.000], ["M9", 385.864, 177.000], ["M9", 385.864, 179.000], ["M9", 385.864, 181.000], ["M9", 385.864, 183.000],
  ["M9", 435.864, 17.000], ["M9", 435.864, 19.000], ["M9", 435.864, 21.000], ["M9", 435.864, 23.000], ["M9", 435.864, 25.000], ["M9", 435.864, 27.000],
  ["M9", 435.864, 29.000], ["M9", 435.864, 31.000], ["M9", 435.864, 33.000], ["M9", 435.864, 67.000], ["M9", 435.864, 69.000], ["M9", 435.864, 71.000],
  ["M9", 435.864, 73.000], ["M9", 435.864, 75.000], ["M9", 435.864, 77.000], ["M9", 435.864, 79.000], ["M9", 435.864, 81.000], ["M9", 435.864, 83.000],
  ["M9", 435.864, 117.000], ["M9", 435.864, 119.000], ["M9", 435.864, 121.000], ["M9", 435.864, 123.000], ["M9", 435.864, 125.000], ["M9", 435.864, 127.000],
  ["M9", 435.864, 129.000], ["M9", 435.864, 131.000], ["M9", 435.864, 133.000], ["M9", 435.864, 167.000], ["M9", 435.864, 169.000], ["M9", 435.864, 171.000],
  ["M9", 435.864, 173.000], ["M9", 435.864, 175.000], ["M9", 435.864, 177.000], ["M9", 435.864, 179.000], ["M9", 435.864, 181.000], ["M9", 435.864, 183.000],
  ["M9", 485.864, 17.000], ["M9", 485.864, 19.000], ["M9", 485.864, 21.000], ["M9", 485.864, 23.000], ["M9", 485.864, 25.000], ["M9", 485.864, 27.000],
  ["M9", 485.864, 29.000], ["M9", 485.864, 31.000], ["M9", 485.864, 33.000], ["M9", 485.864, 67.000], ["M9", 485.864, 69.000], ["M9", 485.864, 71.000],
  ["M9", 485.864, 73.000], ["M9", 485.864, 75.000], ["M9", 485.864, 77.000], ["M9", 485.864, 79.000], ["M9", 485.864, 81.000], ["M9", 485.864, 83.000],
  ["M9", 485.864, 117.000], ["M9", 485.864, 119.000], ["M9", 485.864, 121.000], ["M9", 485.864, 123.000], ["M9", 485.864, 125.000], ["M9", 485.864, 127.000],
  ["M9", 485.864, 129.000], ["M9", 485.864, 131.000], ["M9", 485.864, 133.000], ["M9", 485.864, 167.000], ["M9", 485.864, 169.000], ["M9", 485.864, 171.000],
  ["M9", 485.864, 173.000], ["M9", 485.864, 175.000], ["M9", 485.864, 177.000], ["M9", 485.864, 179.000], ["M9", 485.864, 181.000], ["M9", 485.864, 183.000],
  ["M9", 535.864, 17.000], ["M9", 535.864, 19.000], ["M9", 535.864, 21.000], ["M9", 535.864, 23.000], ["M9", 535.864, 25.000], ["M9", 535.864, 27.000],
  ["M9", 535.864, 29.000], ["M9", 535.864, 31.000], ["M9", 535.864, 33.000], ["M9", 535.864, 67.000], ["M9", 535.864, 69.000], ["M9", 535.864, 71.000],
  ["M9", 535.864, 73.000], ["M9", 535.864, 75.000], ["M9", 535.864, 77.000], ["M9", 535.864, 79.000], ["M9", 535.864, 81.000], ["M9", 535.864, 83.000],
  ["M9", 535.864, 117.000], ["M9", 535.864, 119.000], ["M9", 535.864, 121.000], ["M9", 535.864, 123.000], ["M9", 535.864, 125.000], ["M9", 535.864, 127.000],
  ["M9", 535.864, 129.000], ["M9", 535.864, 131.000], ["M9", 535.864, 133.000], ["M9", 535.864, 167.000], ["M9", 535.864, 169.000], ["M9", 535.864, 171.000],
  ["M9", 535.864, 173.000], ["M9", 535.864, 175.000], ["M9", 535.864, 177.000], ["M9", 535.864, 179.000], ["M9", 535.864, 181.000], ["M9", 535.864, 183.000],
  ["M9", 585.864, 17.000], ["M9", 585.864, 19.000], ["M9", 585.864, 21.000], ["M9", 585.864, 23.000], ["M9", 585.864, 25.000], ["M9", 585.864, 27.000],
  ["M9", 585.864, 29.000], ["M9", 585.864, 31.000], ["M9", 585.864, 33.000], ["M9", 585.864, 67.000], ["M9", 585.864, 69.000], ["M9", 585.864, 71.000],
  ["M9", 585.864, 73.000], ["M9", 585.864, 75.000], ["M9", 585.864, 77.000], ["M9", 585.864, 79.000], ["M9", 585.864, 81.000], ["M9", 585.864, 83.000],
  ["M9", 585.864, 117.000], ["M9", 585.864, 119.000], ["M9", 585.864, 121.000], ["M9", 585.864, 123.000], ["M9", 585.864, 125.000], ["M9", 585.864, 127.000],
  ["M9", 585.864, 129.000], ["M9", 585.864, 131.000], ["M9", 585.864, 133.000], ["M9", 585.864, 167.000], ["M9", 585.864, 169.000], ["M9", 585.864, 171.000],
  ["M9", 585.864, 173.000], ["M9", 585.864, 175.000], ["M9", 585.864, 177.000], ["M9", 585.864, 179.000], ["M9", 585.864, 181.000], ["M9", 585.864, 183.000],
  ["M9", 635.864, 17.000], ["M9", 635.864, 19.000], ["M9", 635.864, 21.000], ["M9", 635.864, 23.000], ["M9", 635.864, 25.000], ["M9", 635.864, 27.000],
  ["M9", 635.864, 29.000], ["M9", 635.864, 31.000], ["M9", 635.864, 33.000], ["M9", 635.864, 67.000], ["M9", 635.864, 69.000], ["M9", 635.864, 71.000],
  ["M9", 635.864, 73.000], ["M9", 635.864, 75.000], ["M9", 635.864, 77.000], ["M9", 635.864, 79.000], ["M9", 635.864, 81.000], ["M9", 635.864, 83.000],
  ["M9", 635.864, 117.000], ["M9", 635.864, 119.000], ["M9", 635.864, 121.000], ["M9", 635.864, 123.000], ["M9", 635.864, 125.000], ["M9", 635.864, 127.000],
  ["M9", 635.864, 129.000], ["M9", 635.864, 131.000], ["M9", 635.864, 133.000], ["M9", 635.864, 167.000], ["M9", 635.864, 169.000], ["M9", 635.864, 171.000],
  ["M9", 635.864, 173.000], ["M9", 635.864, 175.000], ["M9", 635.864, 177.000], ["M9", 635.864, 179.000], ["M9", 635.864, 181.000], ["M9", 635.864, 183.000],
  ["M9", 685.864, 17.000], ["M9", 685.864, 19.000], ["M9", 685.864, 21.000], ["M9", 685.864, 23.000], ["M9", 685.864, 25.000], ["M9", 685.864, 27.000],
  ["M9", 685.864, 29.000], ["M9", 685.864, 31.000], ["M9", 685.864, 33.000], ["M9", 685.864, 67.000], ["M9", 685.864, 69.000], ["M9", 685.864, 71.000],
  ["M9", 685.864, 73.000], ["M9", 685.864, 75.000], ["M9", 685.864, 77.000], ["M9", 685.864, 79.000], ["M9", 685.864, 81.000], ["M9", 685.864, 83.000],
  ["M9", 685.864, 117.000], ["M9", 685.864, 119.000], ["M9", 685.864, 121.000], ["M9", 685.864, 123.000], ["M9", 685.864, 125.000], ["M9", 685.864, 127.000],
  ["M9", 685.864, 129.000], ["M9", 685.864, 131.000], ["M9", 685.864, 133.000], ["M9", 685.864, 167.000], ["M9", 685.864, 169.000], ["M9", 685.864, 171.000],
  ["M9", 685.864, 173.000], ["M9", 685.864, 175.000], ["M9", 685.864, 177.000], ["M9", 685.864, 179.000], ["M9", 685.864, 181.000], ["M9", 685.864, 183.000],
  ["M9", 735.864, 17.000], ["M9", 735.864, 19.000], ["M9", 735.864, 21.000], ["M9", 735.864, 23.000], ["M9", 735.864, 25.000], ["M9", 735.864, 27.000],
  ["M9", 735.864, 29.000], ["M9", 735.864, 31.000], ["M9", 735.864, 33.000], ["M9", 735.864, 67.000], ["M9", 735.864, 69.000], ["M9", 735.864, 71.000],
  ["M9", 735.864, 73.000], ["M9", 735.864, 75.000], ["M9", 735.864, 77.000], ["M9", 735.864, 79.000], ["M9", 735.864, 81.000], ["M9", 735.864, 83.000],
  ["M9", 735.864, 117.000], ["M9", 735.864, 119.000], ["M9", 735.864, 121.000], ["M9", 735.864, 123.000], ["M9", 735.864, 125.000], ["M9", 735.864, 127.000],
  ["M9", 735.864, 129.000], ["M9", 735.864, 131.000], ["M9", 735.864, 133.000], ["M9", 735.864, 167.000], ["M9", 735.864, 169.000], ["M9", 735.864, 171.000],
  ["M9", 735.864, 173.000], ["M9", 735.864, 175.000], ["M9", 735.864, 177.000], ["M9", 735.864, 179.000], ["M9", 735.864, 181.000], ["M9", 735.864, 183.000],
  ["M9", 785.864, 17.000], ["M9", 785.864, 19.000], ["M9", 785.864, 21.000], ["M9", 785.864, 23.000], ["M9", 785.864, 25.000], ["M9", 785.864, 27.000],
  ["M9", 785.864, 29.000], ["M9", 785.864, 31.000], ["M9", 785.864, 33.000], ["M9", 785.864, 67.000], ["M9", 785.864, 69.000], ["M9", 785.864, 71.000],
  ["M9", 785.864, 73.000], ["M9", 785.864, 75.000], ["M9", 785.864, 77.000], ["M9", 785.864, 79.000], ["M9", 785.864, 81.000], ["M9", 785.864, 83.000],
  ["M9", 785.864, 117.000], ["M9", 785.864, 119.000], ["M9", 785.864, 121.000], ["M9", 785.864, 123.000], ["M9", 785.864, 125.000], ["M9", 785.864, 127.000],
  ["M9", 785.864, 129.000], ["M9", 785.864, 131.000], ["M9", 785.864, 133.000], ["M9", 785.864, 167.000], ["M9", 785.864, 169.000], ["M9", 785.864, 171.000],
  ["M9", 785.864, 173.000], ["M9", 785.864, 175.000], ["M9", 785.864, 177.000], ["M9", 785.864, 179.000], ["M9", 785.864, 181.000], ["M9", 785.864, 183.000],
  ["M9", 835.864, 17.000], ["M9", 835.864, 19.000], ["M9", 835.864, 21.000], ["M9", 835.864, 23.000], ["M9", 835.864, 25.000], ["M9", 835.864, 27.000],
  ["M9", 835.864, 29.000], ["M9", 835.864, 31.000], ["M9", 835.864, 33.000], ["M9", 835.864, 67.000], ["M9", 835.864, 69.000], ["M9", 835.864, 71.000],
  ["M9", 835.864, 73.000], ["M9", 835.864, 75.000], ["M9", 835.864, 77.000], ["M9", 835.864, 79.000], ["M9", 835.864, 81.000], ["M9", 835.864, 83.000],
  ["M9", 835.864, 117.000], ["M9", 835.864, 119.000], ["M9", 835.864, 121.000], ["M9", 835.864, 123.000], ["M9", 835.864, 125.000], ["M9", 835.864, 127.000],
  ["M9", 835.864, 129.000], ["M9", 835.864, 131.000], ["M9", 835.864, 133.000], ["M9", 835.864, 167.000], ["M9", 835.864, 169.000], ["M9", 835.864, 171.000],
  ["M9", 835.864, 173.000], ["M9", 835.864, 175.000], ["M9", 835.864, 177.000], ["M9", 835.864, 179.000], ["M9", 835.864, 181.000], ["M9", 835.864, 183.000],
  ["M9", 885.864, 17.000], ["M9", 885.864, 19.000], ["M9", 885.864, 21.000], ["M9", 885.864, 23.000], ["M9", 885.864, 25.000], ["M9", 885.864, 27.000],
  ["M9", 885.864, 29.000], ["M9", 885.864, 31.000], ["M9", 885.864, 33.000], ["M9", 885.864, 67.000], ["M9", 885.864, 69.000], ["M9", 885.864, 71.000],
  ["M9", 885.864, 73.000], ["M9", 885.864, 75.000], ["M9", 885.864, 77.000], ["M9", 885.864, 79.000], ["M9", 885.864, 81.000], ["M9", 885.864, 83.000],
  ["M9", 885.864, 117.000], ["M9", 885.864, 119.000], ["M9", 885.864, 121.000], ["M9", 885.864, 123.000], ["M9", 885.864, 125.000], ["M9", 885.864, 127.000],
  ["M9", 885.864, 129.000], ["M9", 885.864, 131.000], ["M9", 885.864, 133.000], ["M9", 885.864, 167.000], ["M9", 885.864, 169.000], ["M9", 885.864, 171.000],
  ["M9", 885.864, 173.000], ["M9", 885.864, 175.000], ["M9", 885.864, 177.000], ["M9", 885.864, 179.000], ["M9", 885.864, 181.000], ["M9", 885.864, 183.000],
  ["M9", 935.864, 17.000], ["M9", 935.864, 19.000], ["M9", 935.864, 21.000], ["M9", 935.864, 23.000], ["M9", 935.864, 25.000], ["M9", 935.864, 27.000],
  ["M9", 935.864, 29.000], ["M9", 935.864, 31.000], ["M9", 935.864, 33.000], ["M9", 935.864, 67.000], ["M9", 935.864, 69.000], ["M9", 935.864, 71.000],
  ["M9", 935.864, 73.000], ["M9", 935.864, 75.000], ["M9", 935.864, 77.000], ["M9", 935.864, 79.000], ["M9", 935.864, 81.000], ["M9", 935.864, 83.000],
  ["M9", 935.864, 117.000], ["M9", 935.864, 119.000], ["M9", 935.864, 121.000], ["M9", 935.864, 123.000], ["M9", 935.864, 125.000], ["M9", 935.864, 127.000],
  ["M9", 935.864, 129.000], ["M9", 935.864, 131.000], ["M9", 935.864, 133.000], ["M9", 935.864, 167.000], ["M9", 935.864, 169.000], ["M9", 935.864, 171.000],
  ["M9", 935.864, 173.000], ["M9", 935.864, 175.000], ["M9", 935.864, 177.000], ["M9", 935.864, 179.000], ["M9", 935.864, 181.000], ["M9", 935.864, 183.000],
  ["M9", 985.864, 17.000], ["M9", 985.864, 19.000], ["M9", 985.864, 21.000], ["M9", 985.864, 23.000], ["M9", 985.864, 25.000], ["M9", 985.864, 27.000],
  ["M9", 985.864, 29.000], ["M9", 985.864, 31.000], ["M9", 985.864, 33.000], ["M9", 985.864, 67.000], ["M9", 985.864, 69.000], ["M9", 985.864, 71.000],
  ["M9", 985.864, 73.000], ["M9", 985.864, 75.000], ["M9", 985.864, 77.000], ["M9", 985.864, 79.000], ["M9", 985.864, 81.000], ["M9", 985.864, 83.000],
  ["M9", 985.864, 117.000], ["M9", 985.864, 119.000], ["M9", 985.864, 121.000], ["M9", 985.864, 123.000], ["M9", 985.864, 125.000], ["M9", 985.864, 127.000],
  ["M9", 985.864, 129.000], ["M9", 985.864, 131.000], ["M9", 985.864, 133.000], ["M9", 985.864, 167.000], ["M9", 985.864, 169.000], ["M9", 985.864, 171.000],
  ["M9", 985.864, 173.000], ["M9", 985.864, 175.000], ["M9", 985.864, 177.000], ["M9", 985.864, 179.000], ["M9", 985.864, 181.000], ["M9", 985.864, 183.000],
  ["M9", 1035.864, 17.000], ["M9", 1035.864, 19.000], ["M9", 1035.864, 21.000], ["M9", 1035.864, 23.000], ["M9", 1035.864, 25.000], ["M9", 1035.864, 27.000],
  ["M9", 1035.864, 29.000], ["M9", 1035.864, 31.000], ["M9", 1035.864, 33.000], ["M9", 1035.864, 67.000], ["M9", 1035.864, 69.000], ["M9", 1035.864, 71.000],
  ["M9", 1035.864, 73.000], ["M9", 1035.864, 75.000], ["M9", 1035.864, 77.000], ["M9", 1035.864, 79.000], ["M9", 1035.864, 81.000], ["M9", 1035.864, 83.000],
  ["M9", 1035.864, 117.000], ["M9", 1035.864, 119.000], ["M9", 1035.864, 121.000], ["M9", 1035.864, 123.000], ["M9", 1035.864, 125.000], ["M9", 1035.864, 127.000],
  ["M9", 1035.864, 129.000], ["M9", 1035.864, 131.000], ["M9", 1035.864, 133.000], ["M9", 1035.864, 167.000], ["M9", 1035.864, 169.000], ["M9", 1035.864, 171.000],
  ["M9", 1035.864, 173.000], ["M9", 1035.864, 175.000], ["M9", 1035.864, 177.000], ["M9", 1035.864, 179.000], ["M9", 1035.864, 181.000], ["M9", 1035.864, 183.000],
  ["M9", 1085.864, 17.000], ["M9", 1085.864, 19.000], ["M9", 1085.864, 21.000], ["M9", 1085.864, 23.000], ["M9", 1085.864, 25.000], ["M9", 1085.864, 27.000],
  ["M9", 1085.864, 29.000], ["M9", 1085.864, 31.000], ["M9", 1085.864, 33.000], ["M9", 1085.864, 67.000], ["M9", 1085.864, 69.000], ["M9", 1085.864, 71.000],
  ["M9", 1085.864, 73.000], ["M9", 1085.864, 75.000], ["M9", 1085.864, 77.000], ["M9", 1085.864, 79.000], ["M9", 1085.864, 81.000], ["M9", 1085.864, 83.000],
  ["M9", 1085.864, 117.000], ["M9", 1085.864, 119.000], ["M9", 1085.864, 121.000], ["M9", 1085.864, 123.000], ["M9", 1085.864, 125.000], ["M9", 1085.864, 127.000],
  ["M9", 1085.864, 129.000], ["M9", 1085.864, 131.000], ["M9", 1085.864, 133.000], ["M9", 1085.864, 167.000], ["M9", 1085.864, 169.000], ["M9", 1085.864, 171.000],
  ["M9", 1085.864, 173.000], ["M9", 1085.864, 175.000], ["M9", 1085.864, 177.000], ["M9", 1085.864, 179.000], ["M9", 1085.864, 181.000], ["M9", 1085.864, 183.000],
]
sources.VSS = [
  ["M9", 10.864, 17.000], ["M9", 10.864, 19.000], ["M9", 10.864, 21.000], ["M9", 10.864, 23.000], ["M9", 10.864, 25.000], ["M9", 10.864, 27.000],
  ["M9", 10.864, 29.000], ["M9", 10.864, 31.000], ["M9", 10.864, 33.000], ["M9", 10.864, 67.000], ["M9", 10.864, 69.000], ["M9", 10.864, 71.000],
  ["M9", 10.864, 73.000], ["M9", 10.864, 75.000], ["M9", 10.864, 77.000], ["M9", 10.864, 79.000], ["M9", 10.864, 81.000], ["M9", 10.864, 83.000],
  ["M9", 10.864, 117.000], ["M9", 10.864, 119.000], ["M9", 10.864, 121.000], ["M9", 10.864, 123.000], ["M9", 10.864, 125.000], ["M9", 10.864, 127.000],
  ["M9", 10.864, 129.000], ["M9", 10.864, 131.000], ["M9", 10.864, 133.000], ["M9", 10.864, 167.000], ["M9", 10.864, 169.000], ["M9", 10.864, 171.000],
  ["M9", 10.864, 173.000], ["M9", 10.864, 175.000], ["M9", 10.864, 177.000], ["M9", 10.864, 179.000], ["M9", 10.864, 181.000], ["M9", 10.864, 183.000],
  ["M9", 60.864, 17.000], ["M9", 60.864, 19.000], ["M9", 60.864, 21.000], ["M9", 60.864, 23.000], ["M9", 60.864, 25.000], ["M9", 60.864, 27.000],
  ["M9", 60.864, 29.000], ["M9", 60.864, 31.000], ["M9", 60.864, 33.000], ["M9", 60.864, 67.000], ["M9", 60.864, 69.000], ["M9", 60.864, 71.000],
  ["M9", 60.864, 73.000], ["M9", 60.864, 75.000], ["M9", 60.864, 77.000], ["M9", 60.864, 79.000], ["M9", 60.864, 81.000], ["M9", 60.864, 83.000],
  ["M9", 60.864, 117.000], ["M9", 60.864, 119.000], ["M9", 60.864, 121.000], ["M9", 60.864, 123.000], ["M9", 60.864, 125.000], ["M9", 60.864, 127.000],
  ["M9", 60.864, 129.000], ["M9", 60.864, 131.000], ["M9", 60.864, 133.000], ["M9", 60.864, 167.000], ["M9", 60.864, 169.000], ["M9", 60.864, 171.000],
  ["M9", 60.864, 173.000], ["M9", 60.864, 175.000], ["M9", 60.864, 177.000], ["M9", 60.864, 179.000], ["M9", 60.864, 181.000], ["M9", 60.864, 183.000],
  ["M9", 110.864, 17.000], ["M9", 110.864, 19.000], ["M9", 110.864, 21.000], ["M9", 110.864, 23.000], ["M9", 110.864, 25.000], ["M9", 110.864, 27.000],
  ["M9", 110.864, 29.000], ["M9", 110.864, 31.000], ["M9", 110.864, 33.000], ["M9", 110.864, 67.000], ["M9", 110.864, 69.000], ["M9", 110.864, 71.000],
  ["M9", 110.864, 73.000], ["M9", 110.864, 75.000], ["M9", 110.864, 77.000], ["M9", 110.864, 79.000], ["M9", 110.864, 81.000], ["M9", 110.864, 83.000],
  ["M9", 110.864, 117.000], ["M9", 110.864, 119.000], ["M9", 110.864, 121.000], ["M9", 110.864, 123.000], ["M9", 110.864, 125.000], ["M9", 110.864, 127.000],
  ["M9", 110.864, 129.000], ["M9", 110.864, 131.000], ["M9", 110.864, 133.000], ["M9", 110.864, 167.000], ["M9", 110.864, 169.000], ["M9", 110.864, 171.000],
  ["M9", 110.864, 173.000], ["M9", 110.864, 175.000], ["M9", 110.864, 177.000], ["M9", 110.864, 179.000], ["M9", 110.864, 181.000], ["M9", 110.864, 183.000],
  ["M9", 160.864, 17.000], ["M9", 160.864, 19.000], ["M9", 160.864, 21.000], ["M9", 160.864, 23.000], ["M9", 160.864, 25.000], ["M9", 160.864, 27.000],
  ["M9", 160.864, 29.000], ["M9", 160.864, 31.000], ["M9", 160.864, 33.000], ["M9", 160.864, 67.000], ["M9", 160.864, 69.000], ["M9", 160.864, 71.000],
  ["M9", 160.864, 73.000], ["M9", 160.864, 75.000], ["M9", 160.864, 77.000], ["M9", 160.864, 79.000], ["M9", 160.864, 81.000], ["M9", 160.864, 83.000],
  ["M9", 160.864, 117.000], ["M9", 160.864, 119.000], ["M9", 160.864, 121.000], ["M9", 160.864, 123.000], ["M9", 160.864, 125.000], ["M9", 160.864, 127.000],
  ["M9", 160.864, 129.000], ["M9", 160.864, 131.000], ["M9", 160.864, 133.000], ["M9", 160.864, 167.000], ["M9", 160.864, 169.000], ["M9", 160.864, 171.000],
  ["M9", 160.864, 173.000], ["M9", 160.864, 175.000], ["M9", 160.864, 177.000], ["M9", 160.864, 179.000], ["M9", 160.864, 181.000], ["M9", 160.864, 183.000],
  ["M9", 210.864, 17.000], ["M9", 210.864, 19.000], ["M9", 210.864, 21.000], ["M9", 210.864, 23.000], ["M9", 210.864, 25.000], ["M9", 210.864, 27.000],
  ["M9", 210.864, 29.000], ["M9", 210.864, 31.000], ["M9", 210.864, 33.000], ["M9", 210.864, 67.000], ["M9", 210.864, 69.000], ["M9", 210.864, 71.000],
  ["M9", 210.864, 73.000], ["M9", 210.864, 75.000], ["M9", 210.864, 77.000], ["M9", 210.864, 79.000], ["M9", 210.864, 81.000], ["M9", 210.864, 83.000],
  ["M9", 210.864, 117.000], ["M9", 210.864, 119.000], ["M9", 210.864, 121.000], ["M9", 210.864, 123.000], ["M9", 210.864, 125.000], ["M9", 210.864, 127.000],
  ["M9", 210.864, 129.000], ["M9", 210.864, 131.000], ["M9", 210.864, 133.000], ["M9", 210.864, 167.000], ["M9", 210.864, 169.000], ["M9", 210.864, 171.000],
  ["M9", 210.864, 173.000], ["M9", 210.864, 175.000], ["M9", 210.864, 177.000], ["M9", 210.864, 179.000], ["M9", 210.864, 181.000], ["M9", 210.864, 183.000],
  ["M9", 260.864, 17.000], ["M9", 260.864, 19.000], ["M9", 260.864, 21.000], ["M9", 260.864, 23.000], ["M9", 260.864, 25.000], ["M9", 260.864, 27.000],
  ["M9", 260.864, 29.000], ["M9", 260.864, 31.000], ["M9", 260.864, 33.000], ["M9", 260.864, 67.000], ["M9", 260.864, 69.000], ["M9", 260.864, 71.000],
  ["M9", 260.864, 73.000], ["M9", 260.864, 75.000], ["M9", 260.864, 77.000], ["M9", 260.864, 79.000], ["M9", 260.864, 81.000], ["M9", 260.864, 83.000],
  ["M9", 260.864, 117.000], ["M9", 260.864, 119.000], ["M9", 260.864, 121.000], ["M9", 260.864, 123.000], ["M9", 260.864, 125.000], ["M9", 260.864, 127.000],
  ["M9", 260.864, 129.000], ["M9", 260.864, 131.000], ["M9", 260.864, 133.000], ["M9", 260.864, 167.000], ["M9", 260.864, 169.000], ["M9", 260.864, 171.000],
  ["M9", 260.864, 173.000], ["M9", 260.864, 175.000], ["M9", 260.864, 177.000], ["M9", 260.864, 179.000], ["M9", 260.864, 181.000], ["M9", 260.864, 183.000],
  ["M9", 310.864, 17.000], ["M9", 310.864, 19.000], ["M9", 310.864, 21.000], ["M9", 310.864, 23.000], ["M9", 310.864, 25.000], ["M9", 310.864, 27.000],
  ["M9", 310.864, 29.000], ["M9", 310.864, 31.000], ["M9", 310.864, 33.000], ["M9", 310.864, 67.000], ["M9", 310.864, 69.000], ["M9", 310.864, 71.000],
  ["M9", 310.864, 73.000], ["M9", 310.864, 75.000], ["M9", 310.864, 77.000], ["M9", 310.864, 79.000], ["M9", 310.864, 81.000], ["M9", 310.864, 83.000],
  ["M9", 310.864, 117.000], ["M9", 310.864, 119.000], ["M9", 310.864, 121.000], ["M9", 310.864, 123.000], ["M9", 310.864, 125.000], ["M9", 310.864, 127.000],
  ["M9", 310.864, 129.000], ["M9", 310.864, 131.000], ["M9", 310.864, 133.000], ["M9", 310.864, 167.000], ["M9", 310.864, 169.000], ["M9", 310.864, 171.000],
  ["M9", 310.864, 173.000], ["M9", 310.864, 175.000], ["M9", 310.864, 177.000], ["M9", 310.864, 179.000], ["M9", 310.864, 181.000], ["M9", 310.864, 183.000],
  ["M9", 360.864, 17.000], ["M9", 360.864, 19.000], ["M9", 360.864, 21.000], ["M9", 360.864, 23.000], ["M9", 360.864, 25.000], ["M9", 360.864, 27.000],
  ["M9", 360.864, 29.000], ["M9", 360.864, 31.000], ["M9", 360.864, 33.000], ["M9", 360.864, 67.000], ["M9", 360.864, 69.000], ["M9", 360.864, 71.000],
  ["M9", 360.864, 73.000], ["M9", 360.864, 75.000], ["M9", 360.864, 77.000], ["M9", 360.864, 79.000], ["M9", 360.864, 81.000], ["M9", 360.864, 83.000],
  ["M9", 360.864, 117.000], ["M9", 360.864, 119.000], ["M9", 360.864, 121.000], ["M9", 360.864, 123.000], ["M9", 360.864, 125.000], ["M9", 360.864, 127.000],
  ["M9", 360.864, 129.000], ["M9", 360.864, 131.000], ["M9", 360.864, 133.000], ["M9", 360.864, 167.000], ["M9", 360.864, 169.000], ["M9", 360.864, 171.000],
  ["M9", 360.864, 173.000], ["M9", 360.864, 175.000], ["M9", 360.864, 177.000], ["M9", 360.864, 179.000], ["M9", 360.864, 181.000], ["M9", 360.864, 183.000],
  ["M9", 410.864, 17.000], ["M9", 410.864, 19.000], ["M9", 410.864, 21.000], ["M9", 410.864, 23.000], ["M9", 410.864, 25.000], ["M9", 410.864, 27.000],
  ["M9", 410.864, 29.000], ["M9", 410.864, 31.000], ["M9", 410.864, 33.000], ["M9", 410.864, 67.000], ["M9", 410.864, 69.000], ["M9", 410.864, 71.000],
  ["M9", 410.864, 73.000], ["M9", 410.864, 75.000], ["M9", 410.864, 77.000], ["M9", 410.864, 79.000], ["M9", 410.864, 81.000], ["M9", 410.864, 83.000],
  ["M9", 410.864, 117.000], ["M9", 410.864, 119.000], ["M9", 410.864, 121.000], ["M9", 410.864, 123.000], ["M9", 410.864, 125.000], ["M9", 410.864, 127.000],
  ["M9", 410.864, 129.000], ["M9", 410.864, 131.000], ["M9", 410.864, 133.000], ["M9", 410.864, 167.000], ["M9", 410.864, 169.000], ["M9", 410.864, 171.000],
  ["M9", 410.864, 173.000], ["M9", 410.864, 175.000], ["M9", 410.864, 177.000], ["M9", 410.864, 179.000], ["M9", 410.864, 181.000], ["M9", 410.864, 183.000],
  ["M9", 460.864, 17.000], ["M9", 460.864, 19.000], ["M9", 460.864, 21.000], ["M9", 460.864, 23.000], ["M9", 460.864, 25.000], ["M9", 460.864, 27.000],
  ["M9", 460.864, 29.000], ["M9", 460.864, 31.000], ["M9", 460.864, 33.000], ["M9", 460.864, 67.000], ["M9", 460.864, 69.000], ["M9", 460.864, 71.000],
  ["M9", 460.864, 73.000], ["M9", 460.864, 75.000], ["M9", 460.864, 77.000], ["M9", 460.864, 79.000], ["M9", 460.864, 81.000], ["M9", 460.864, 83.000],
  ["M9", 460.864, 117.000], ["M9", 460.864, 119.000], ["M9", 460.864, 121.000], ["M9", 460.864, 123.000], ["M9", 460.864, 125.000], ["M9", 460.864, 127.000],
  ["M9", 460.864, 129.000], ["M9", 460.864, 131.000], ["M9", 460.864, 133.000], ["M9", 460.864, 167.000], ["M9", 460.864, 169.000], ["M9", 460.864, 171.000],
  ["M9", 460.864, 173.000], ["M9", 460.864, 175.000], ["M9", 460.864, 177.000], ["M9", 460.864, 179.000], ["M9", 460.864, 181.000], ["M9", 460.864, 183.000],
  ["M9", 510.864, 17.000], ["M9", 510.864, 19.000], ["M9", 510.864, 21.000], ["M9", 510.864, 23.000], ["M9", 510.864, 25.000], ["M9", 510.864, 27.000],
  ["M9", 510.864, 29.000], ["M9", 510.864, 31.000], ["M9", 510.864, 33.000], ["M9", 510.864, 67.000], ["M9", 510.864, 69.000], ["M9", 510.864, 71.000],
  ["M9", 510.864, 73.000], ["M9", 510.864, 75.000], ["M9", 510.864, 77.000], ["M9", 510.864, 79.000], ["M9", 510.864, 81.000], ["M9", 510.864, 83.000],
  ["M9", 510.864, 117.000], ["M9", 510.864, 119.000], ["M9", 510.864, 121.000], ["M9", 510.864, 123.000], ["M9", 510.864, 125.000], ["M9", 510.864, 127.000],
  ["M9", 510.864, 129.000], ["M9", 510.864, 131.000], ["M9", 510.864, 133.000], ["M9", 510.864, 167.000], ["M9", 510.864, 169.000], ["M9", 510.864, 171.000],
  ["M9", 510.864, 173.000], ["M9", 510.864, 175.000], ["M9", 510.864, 177.000], ["M9", 510.864, 179.000], ["M9", 510.864, 181.000], ["M9", 510.864, 183.000],
  ["M9", 560.864, 17.000], ["M9", 560.864, 19.000], ["M9", 560.864, 21.000], ["M9", 560.864, 23.000], ["M9", 560.864, 25.000], ["M9", 560.864, 27.000],
  ["M9", 560.864, 29.000], ["M9", 560.864, 31.000], ["M9", 560.864, 33.000], ["M9", 560.864, 67.000], ["M9", 560.864, 69.000], ["M9", 560.864, 71.000],
  ["M9", 560.864, 73.000], ["M9", 560.864, 75.000], ["M9", 560.864, 77.000], ["M9", 560.864, 79.000], ["M9", 560.864, 81.000], ["M9", 560.864, 83.000],
  ["M9", 560.864, 117.000], ["M9", 560.864, 119.000], ["M9", 560.864, 121.000], ["M9", 560.864, 123.000], ["M9", 560.864, 125.000], ["M9", 560.864, 127.000],
  ["M9", 560.864, 129.000], ["M9", 560.864, 131.000], ["M9", 560.864, 133.000], ["M9", 560.864, 167.000], ["M9", 560.864, 169.000], ["M9", 560.864, 171.000],
  ["M9", 560.864, 173.000], ["M9", 560.864, 175.000], ["M9", 560.864, 177.000], ["M9", 560.864, 179.000], ["M9", 560.864, 181.000], ["M9", 560.864, 183.000],
  ["M9", 610.864, 17.000], ["M9", 610.864, 19.000], ["M9", 610.864, 21.000], ["M9", 610.864, 23.000], ["M9", 610.864, 25.000], ["M9", 610.864, 27.000],
  ["M9", 610.864, 29.000], ["M9", 610.864, 31.000], ["M9", 610.864, 33.000], ["M9", 610.864, 67.000], ["M9", 610.864, 69.000], ["M9", 610.864, 71.000],
  ["M9", 610.864, 73.000], ["M9", 610.864, 75.000], ["M9", 610.864, 77.000], ["M9", 610.864, 79.000], ["M9", 610.864, 81.000], ["M9", 610.864, 83.000],
  ["M9", 610.864, 117.000], ["M9", 610.864, 119.000], ["M9", 610.864, 121.000], ["M9", 610.864, 123.000], ["M9", 610.864, 125.000], ["M9", 610.864, 127.000],
  ["M9", 610.864, 129.000], ["M9", 610.864, 131.000], ["M9", 610.864, 133.000], ["M9", 610.864, 167.000], ["M9", 610.864, 169.000], ["M9", 610.864, 171.000],
  ["M9", 610.864, 173.000], ["M9", 610.864, 175.000], ["M9", 610.864, 177.000], ["M9", 610.864, 179.000], ["M9", 610.864, 181.000], ["M9", 610.864, 183.000],
  ["M9", 660.864, 17.000], ["M9", 660.864, 19.000], ["M9", 660.864, 21.000], ["M9", 660.864, 23.000], ["M9", 660.864, 25.000], ["M9", 660.864, 27.000],
  ["M9", 660.864, 29.000], ["M9", 660.864, 31.000], ["M9", 660.864, 33.000], ["M9", 660.864, 67.000], ["M9", 660.864, 69.000], ["M9", 660.864, 71.000],
  ["M9", 660.864, 73.000], ["M9", 660.864, 75.000], ["M9", 660.864, 77.000], ["M9", 660.864, 79.000], ["M9", 660.864, 81.000], ["M9", 660.864, 83.000],
  ["M9", 660.864, 117.000], ["M9", 660.864, 119.000], ["M9", 660.864, 121.000], ["M9", 660.864, 123.000], ["M9", 660.864, 125.000], ["M9", 660.864, 127.000],
  ["M9", 660.864, 129.000], ["M9", 660.864, 131.000], ["M9", 660.864, 133.000], ["M9", 660.864, 167.000], ["M9", 660.864, 169.000], ["M9", 660.864, 171.000],
  ["M9", 660.864, 173.000], ["M9", 660.864, 175.000], ["M9", 660.864, 177.000], ["M9", 660.864, 179.000], ["M9", 660.864, 181.000], ["M9", 660.864, 183.000],
  ["M9", 710.864, 17.000], ["M9", 710.864, 19.000], ["M9", 710.864, 21.000], ["M9", 710.864, 23.000], ["M9", 710.864, 25.000], ["M9", 710.864, 27.000],
  ["M9", 710.864, 29.000], ["M9", 710.864, 31.000], ["M9", 710.864, 33.000], ["M9", 710.864, 67.000], ["M9", 710.864, 69.000], ["M9", 710.864, 71.000],
  ["M9", 710.864, 73.000], ["M9", 710.864, 75.000], ["M9", 710.864, 77.000], ["M9", 710.864, 79.000], ["M9", 710.864, 81.000], ["M9", 710.864, 83.000],
  ["M9", 710.864, 117.000], ["M9", 710.864, 119.000], ["M9", 710.864, 121.000], ["M9", 710.864, 123.000], ["M9", 710.864, 125.000], ["M9", 710.864, 127.000],
  ["M9", 710.864, 129.000], ["M9", 710.864, 131.000], ["M9", 710.864, 133.000], ["M9", 710.864, 167.000], ["M9", 710.864, 169.000], ["M9", 710.864, 171.000],
  ["M9", 710.864, 173.000], ["M9", 710.864, 175.000], ["M9", 710.864, 177.000], ["M9", 710.864, 179.000], ["M9", 710.864, 181.000], ["M9", 710.864, 183.000],
  ["M9", 760.864, 17.000], ["M9", 760.864, 19.000], ["M9", 760.864, 21.000], ["M9", 760.864, 23.000], ["M9", 760.864, 25.000], ["M9", 760.864, 27.000],
  ["M9", 760.864, 29.000], ["M9", 760.864, 31.000], ["M9", 760.864, 33.000], ["M9", 760.864, 67.000], ["M9", 760.864, 69.000], ["M9", 760.864, 71.000],
  ["M9", 760.864, 73.000], ["M9", 760.864, 75.000], ["M9", 760.864, 77.000], ["M9", 760.864, 79.000], ["M9", 760.864, 81.000], ["M9", 760.864, 83.000],
  ["M9", 760.864, 117.000], ["M9", 760.864, 119.000], ["M9", 760.864, 121.000], ["M9", 760.864, 123.000], ["M9", 760.864, 125.000], ["M9", 760.864, 127.000],
  ["M9", 760.864, 129.000], ["M9", 760.864, 131.000], ["M9", 760.864, 133.000], ["M9", 760.864, 167.000], ["M9", 760.864, 169.000], ["M9", 760.864, 171.000],
  ["M9", 760.864, 173.000], ["M9", 760.864, 175.000], ["M9", 760.864, 177.000], ["M9", 760.864, 179.000], ["M9", 760.864, 181.000], ["M9", 760.864, 183.000],
  ["M9", 810.864, 17.000], ["M9", 810.864, 19.000], ["M9", 810.864, 21.000], ["M9", 810.864, 23.000], ["M9", 810.864, 25.000], ["M9", 810.864, 27.000],
  ["M9", 810.864, 29.000], ["M9", 810.864, 31.000], ["M9", 810.864, 33.000], ["M9", 810.864, 67.000], ["M9", 810.864, 69.000], ["M9", 810.864, 71.000],
  ["M9", 810.864, 73.000], ["M9", 810.864, 75.000], ["M9", 810.864, 77.000], ["M9", 810.864, 79.000], ["M9", 810.864, 81.000], ["M9", 810.864, 83.000],
  ["M9", 810.864, 117.000], ["M9", 810.864, 119.000], ["M9", 810.864, 121.000], ["M9", 810.864, 123.000], ["M9", 810.864, 125.000], ["M9", 810.864, 127.000],
  ["M9", 810.864, 129.000], ["M9", 810.864, 131.000], ["M9", 810.864, 133.000], ["M9", 810.864, 167.000], ["M9", 810.864, 169.000], ["M9", 810.864, 171.000],
  ["M9", 810.864, 173.000], ["M9", 810.864, 175.000], ["M9", 810.864, 177.000], ["M9", 810.864, 179.000], ["M9", 810.864, 181.000], ["M9", 810.864, 183.000],
  ["M9", 860.864, 17.000], ["M9", 860.864, 19.000], ["M9", 860.864, 21.000], ["M9", 860.864, 23.000], ["M9", 860.864, 25.000], ["M9", 860.864, 27.000],
  ["M9", 860.864, 29.000], ["M9", 860.864, 31.000], ["M9", 860.864, 33.000], ["M9", 860.864, 67.000], ["M9", 860.864, 69.000], ["M9", 860.864, 71.000],
  ["M9", 860.864, 73.000], ["M9", 860.864, 75.000], ["M9", 860.864, 77.000], ["M9", 860.864, 79.000], ["M9", 860.864, 81.000], ["M9", 860.864, 83.000],
  ["M9", 860.864, 117.000], ["M9", 860.864, 119.000], ["M9", 860.864, 121.000], ["M9", 860.864, 123.000], ["M9", 860.864, 125.000], ["M9", 860.864, 127.000],
  ["M9", 860.864, 129.000], ["M9", 860.864, 131.000], ["M9", 860.864, 133.000], ["M9", 860.864, 167.000], ["M9", 860.864, 169.000], ["M9", 860.864, 171.000],
  ["M9", 860.864, 173.000], ["M9", 860.864, 175.000], ["M9", 860.864, 177.000], ["M9", 860.864, 179.000], ["M9", 860.864, 181.000], ["M9", 860.864, 183.000],
  ["M9", 910.864, 17.000], ["M9", 910.864, 19.000], ["M9", 910.864, 21.000], ["M9", 910.864, 23.000], ["M9", 910.864, 25.000], ["M9", 910.864, 27.000],
  ["M9", 910.864, 29.000], ["M9", 910.864, 31.000], ["M9", 910.864, 33.000], ["M9", 910.864, 67.000], ["M9", 910.864, 69.000], ["M9", 910.864, 71.000],
  ["M9", 910.864, 73.000], ["M9", 910.864, 75.000], ["M9", 910.864, 77.000], ["M9", 910.864, 79.000], ["M9", 910.864, 81.000], ["M9", 910.864, 83.000],
  ["M9", 910.864, 117.000], ["M9", 910.864, 119.000], ["M9", 910.864, 121.000], ["M9", 910.864, 123.000], ["M9", 910.864, 125.000], ["M9", 910.864, 127.000],
  ["M9", 910.864, 129.000], ["M9", 910.864, 131.000], ["M9", 910.864, 133.000], ["M9", 910.864, 167.000], ["M9", 910.864, 169.000], ["M9", 910.864, 171.000],
  ["M9", 910.864, 173.000], ["M9", 910.864, 175.000], ["M9", 910.864, 177.000], ["M9", 910.864, 179.000], ["M9", 910.864, 181.000], ["M9", 910.864, 183.000],
  ["M9", 960.864, 17.000], ["M9", 960.864, 19.000], ["M9", 960.864, 21.000], ["M9", 960.864, 23.000], ["M9", 960.864, 25.000], ["M9", 960.864, 27.000],
  ["M9", 960.864, 29.000], ["M9", 960.864, 31.000], ["M9", 960.864, 33.000], ["M9", 960.864, 67.000], ["M9", 960.864, 69.000], ["M9", 960.864, 71.000],
  ["M9", 960.864, 73.000], ["M9", 960.864, 75.000], ["M9", 960.864, 77.000], ["M9", 960.864, 79.000], ["M9", 960.864, 81.000], ["M9", 960.864, 83.000],
  ["M9", 960.864, 117.000], ["M9", 960.864, 119.000], ["M9", 960.864, 121.000], ["M9", 960.864, 123.000], ["M9", 960.864, 125.000], ["M9", 960.864, 127.000],
  ["M9", 960.864, 129.000], ["M9", 960.864, 131.000], ["M9", 960.864, 133.000], ["M9", 960.864, 167.000], ["M9", 960.864, 169.000], ["M9", 960.864, 171.000],
  ["M9", 960.864, 173.000], ["M9", 960.864, 175.000], ["M9", 960.864, 177.000], ["M9", 960.864, 179.000], ["M9", 960.864, 181.000], ["M9", 960.864, 183.000],
  ["M9", 1010.864, 17.000], ["M9", 1010.864, 19.000], ["M9", 1010.864, 21.000], ["M9", 1010.864, 23.000], ["M9", 1010.864, 25.000], ["M9", 1010.864, 27.000],
  ["M9", 1010.864, 29.000], ["M9", 1010.864, 31.000], ["M9", 1010.864, 33.000], ["M9", 1010.864, 67.000], ["M9", 1010.864, 69.000], ["M9", 1010.864, 71.000],
  ["M9", 1010.864, 73.000], ["M9", 1010.864, 75.000], ["M9", 1010.864, 77.000], ["M9", 1010.864, 79.000], ["M9", 1010.864, 81.000], ["M9", 1010.864, 83.000],
  ["M9", 1010.864, 117.000], ["M9", 1010.864, 119.000], ["M9", 1010.864, 121.000], ["M9", 1010.864, 123.000], ["M9", 1010.864, 125.000], ["M9", 1010.864, 127.000],
  ["M9", 1010.864, 129.000], ["M9", 1010.864, 131.000], ["M9", 1010.864, 133.000], ["M9", 1010.864, 167.000], ["M9", 1010.864, 169.000], ["M9", 1010.864, 171.000],
  ["M9", 1010.864, 173.000], ["M9", 1010.864, 175.000], ["M9", 1010.864, 177.000], ["M9", 1010.864, 179.000], ["M9", 1010.864, 181.000], ["M9", 1010.864, 183.000],
  ["M9", 1060.864, 17.000], ["M9", 1060.864, 19.000], ["M9", 1060.864, 21.000], ["M9", 1060.864, 23.000], ["M9", 1060.864, 25.000], ["M9", 1060.864, 27.000],
  ["M9", 1060.864, 29.000], ["M9", 1060.864, 31.000], ["M9", 1060.864, 33.000], ["M9", 1060.864, 67.000], ["M9", 1060.864, 69.000], ["M9", 1060.864, 71.000],
  ["M9", 1060.864, 73.000], ["M9", 1060.864, 75.000], ["M9", 1060.864, 77.000], ["M9", 1060.864, 79.000], ["M9", 1060.864, 81.000], ["M9", 1060.864, 83.000],
  ["M9", 1060.864, 117.000], ["M9", 1060.864, 119.000], ["M9", 1060.864, 121.000], ["M9", 1060.864, 123.000], ["M9", 1060.864, 125.000], ["M9", 1060.864, 127.000],
  ["M9", 1060.864, 129.000], ["M9", 1060.864, 131.000], ["M9", 1060.864, 133.000], ["M9", 1060.864, 167.000], ["M9", 1060.864, 169.000], ["M9", 1060.864, 171.000],
  ["M9", 1060.864, 173.000], ["M9", 1060.864, 175.000], ["M9", 1060.864, 177.000], ["M9", 1060.864, 179.000], ["M9", 1060.864, 181.000], ["M9", 1060.864, 183.000],
  ["M9", 1110.864, 17.000], ["M9", 1110.864, 19.000], ["M9", 1110.864, 21.000], ["M9", 1110.864, 23.000], ["M9", 1110.864, 25.000], ["M9", 1110.864, 27.000],
  ["M9", 1110.864, 29.000], ["M9", 1110.864, 31.000], ["M9", 1110.864, 33.000], ["M9", 1110.864, 67.000], ["M9", 1110.864, 69.000], ["M9", 1110.864, 71.000],
  ["M9", 1110.864, 73.000], ["M9", 1110.864, 75.000], ["M9", 1110.864, 77.000], ["M9", 1110.864, 79.000], ["M9", 1110.864, 81.000], ["M9", 1110.864, 83.000],
  ["M9", 1110.864, 117.000], ["M9", 1110.864, 119.000], ["M9", 1110.864, 121.000], ["M9", 1110.864, 123.000], ["M9", 1110.864, 125.000], ["M9", 1110.864, 127.000],
  ["M9", 1110.864, 129.000], ["M9", 1110.864, 131.000], ["M9", 1110.864, 133.000], ["M9", 1110.864, 167.000], ["M9", 1110.864, 169.000], ["M9", 1110.864, 171.000],
  ["M9", 1110.864, 173.000], ["M9", 1110.864, 175.000], ["M9", 1110.864, 177.000], ["M9", 1110.864, 179.000], ["M9", 1110.864, 181.000], ["M9", 1110.864, 183.000],
]
