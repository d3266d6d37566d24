include = "signoff/cdeq_tile.limits.toml"
design = "designs/cdeq_tile.json"

[files]
synth = "build/tile/synth.v"
odb = "build/tile/6_final.odb"
gds = "build/tile/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cdeq_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdeq_tile_shift.sdc"]

# Clock driver
[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_R"

# Boundary budgets from the slice's distribution
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.7]

# Scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops to scan flops and stitches the two chains after synthesis"

# Supply feed points
# The slice's M8 straps reach the tile's M5 stripes only through their via stacks,
# so the drop is taken from those points alone. Written by scripts/tile_feed_points.tcl
# from the slice's placed database.
[power]
sources.VDD = [
  ["M5", 1.572, 4.424], ["M5", 1.572, 15.224], ["M5", 1.572, 26.024], ["M5", 1.572, 36.824], ["M5", 1.572, 47.624], ["M5", 1.572, 58.424],
  ["M5", 1.572, 69.224], ["M5", 1.572, 80.024], ["M5", 1.572, 90.824], ["M5", 1.572, 101.624], ["M5", 1.572, 112.424], ["M5", 6.972, 4.424],
  ["M5", 6.972, 15.224], ["M5", 6.972, 26.024], ["M5", 6.972, 36.824], ["M5", 6.972, 47.624], ["M5", 6.972, 58.424], ["M5", 6.972, 69.224],
  ["M5", 6.972, 80.024], ["M5", 6.972, 90.824], ["M5", 6.972, 101.624], ["M5", 6.972, 112.424], ["M5", 12.372, 4.424], ["M5", 12.372, 15.224],
  ["M5", 12.372, 26.024], ["M5", 12.372, 36.824], ["M5", 12.372, 47.624], ["M5", 12.372, 58.424], ["M5", 12.372, 69.224], ["M5", 12.372, 80.024],
  ["M5", 12.372, 90.824], ["M5", 12.372, 101.624], ["M5", 12.372, 112.424], ["M5", 17.772, 4.424], ["M5", 17.772, 15.224], ["M5", 17.772, 26.024],
  ["M5", 17.772, 36.824], ["M5", 17.772, 47.624], ["M5", 17.772, 58.424], ["M5", 17.772, 69.224], ["M5", 17.772, 80.024], ["M5", 17.772, 90.824],
  ["M5", 17.772, 101.624], ["M5", 17.772, 112.424], ["M5", 23.172, 4.424], ["M5", 23.172, 15.224], ["M5", 23.172, 26.024], ["M5", 23.172, 36.824],
  ["M5", 23.172, 47.624], ["M5", 23.172, 58.424], ["M5", 23.172, 69.224], ["M5", 23.172, 80.024], ["M5", 23.172, 90.824], ["M5", 23.172, 101.624],
  ["M5", 23.172, 112.424], ["M5", 28.572, 4.424], ["M5", 28.572, 15.224], ["M5", 28.572, 26.024], ["M5", 28.572, 36.824], ["M5", 28.572, 47.624],
  ["M5", 28.572, 58.424], ["M5", 28.572, 69.224], ["M5", 28.572, 80.024], ["M5", 28.572, 90.824], ["M5", 28.572, 101.624], ["M5", 28.572, 112.424],
  ["M5", 33.972, 4.424], ["M5", 33.972, 15.224], ["M5", 33.972, 26.024], ["M5", 33.972, 36.824], ["M5", 33.972, 47.624], ["M5", 33.972, 58.424],
  ["M5", 33.972, 69.224], ["M5", 33.972, 80.024], ["M5", 33.972, 90.824], ["M5", 33.972, 101.624], ["M5", 33.972, 112.424], ["M5", 39.372, 4.424],
  ["M5", 39.372, 15.224], ["M5", 39.372, 26.024], ["M5", 39.372, 36.824], ["M5", 39.372, 47.624], ["M5", 39.372, 58.424], ["M5", 39.372, 69.224],
  ["M5", 39.372, 80.024], ["M5", 39.372, 90.824], ["M5", 39.372, 101.624], ["M5", 39.372, 112.424], ["M5", 44.772, 4.424], ["M5", 44.772, 15.224],
  ["M5", 44.772, 26.024], ["M5", 44.772, 36.824], ["M5", 44.772, 47.624], ["M5", 44.772, 58.424], ["M5", 44.772, 69.224], ["M5", 44.772, 80.024],
  ["M5", 44.772, 90.824], ["M5", 44.772, 101.624], ["M5", 44.772, 112.424], ["M5", 50.172, 4.424], ["M5", 50.172, 15.224], ["M5", 50.172, 26.024],
  ["M5", 50.172, 36.824], ["M5", 50.172, 47.624], ["M5", 50.172, 58.424], ["M5", 50.172, 69.224], ["M5", 50.172, 80.024], ["M5", 50.172, 90.824],
  ["M5", 50.172, 101.624], ["M5", 50.172, 112.424], ["M5", 55.572, 4.424], ["M5", 55.572, 15.224], ["M5", 55.572, 26.024], ["M5", 55.572, 36.824],
  ["M5", 55.572, 47.624], ["M5", 55.572, 58.424], ["M5", 55.572, 69.224], ["M5", 55.572, 80.024], ["M5", 55.572, 90.824], ["M5", 55.572, 101.624],
  ["M5", 55.572, 112.424],
]
sources.VSS = [
  ["M5", 1.380, 3.240], ["M5", 1.380, 14.040], ["M5", 1.380, 24.840], ["M5", 1.380, 35.640], ["M5", 1.380, 46.440], ["M5", 1.380, 57.240],
  ["M5", 1.380, 68.040], ["M5", 1.380, 78.840], ["M5", 1.380, 89.640], ["M5", 1.380, 100.440], ["M5", 1.380, 111.240], ["M5", 6.780, 3.240],
  ["M5", 6.780, 14.040], ["M5", 6.780, 24.840], ["M5", 6.780, 35.640], ["M5", 6.780, 46.440], ["M5", 6.780, 57.240], ["M5", 6.780, 68.040],
  ["M5", 6.780, 78.840], ["M5", 6.780, 89.640], ["M5", 6.780, 100.440], ["M5", 6.780, 111.240], ["M5", 12.180, 3.240], ["M5", 12.180, 14.040],
  ["M5", 12.180, 24.840], ["M5", 12.180, 35.640], ["M5", 12.180, 46.440], ["M5", 12.180, 57.240], ["M5", 12.180, 68.040], ["M5", 12.180, 78.840],
  ["M5", 12.180, 89.640], ["M5", 12.180, 100.440], ["M5", 12.180, 111.240], ["M5", 17.580, 3.240], ["M5", 17.580, 14.040], ["M5", 17.580, 24.840],
  ["M5", 17.580, 35.640], ["M5", 17.580, 46.440], ["M5", 17.580, 57.240], ["M5", 17.580, 68.040], ["M5", 17.580, 78.840], ["M5", 17.580, 89.640],
  ["M5", 17.580, 100.440], ["M5", 17.580, 111.240], ["M5", 22.980, 3.240], ["M5", 22.980, 14.040], ["M5", 22.980, 24.840], ["M5", 22.980, 35.640],
  ["M5", 22.980, 46.440], ["M5", 22.980, 57.240], ["M5", 22.980, 68.040], ["M5", 22.980, 78.840], ["M5", 22.980, 89.640], ["M5", 22.980, 100.440],
  ["M5", 22.980, 111.240], ["M5", 28.380, 3.240], ["M5", 28.380, 14.040], ["M5", 28.380, 24.840], ["M5", 28.380, 35.640], ["M5", 28.380, 46.440],
  ["M5", 28.380, 57.240], ["M5", 28.380, 68.040], ["M5", 28.380, 78.840], ["M5", 28.380, 89.640], ["M5", 28.380, 100.440], ["M5", 28.380, 111.240],
  ["M5", 33.780, 3.240], ["M5", 33.780, 14.040], ["M5", 33.780, 24.840], ["M5", 33.780, 35.640], ["M5", 33.780, 46.440], ["M5", 33.780, 57.240],
  ["M5", 33.780, 68.040], ["M5", 33.780, 78.840], ["M5", 33.780, 89.640], ["M5", 33.780, 100.440], ["M5", 33.780, 111.240], ["M5", 39.180, 3.240],
  ["M5", 39.180, 14.040], ["M5", 39.180, 24.840], ["M5", 39.180, 35.640], ["M5", 39.180, 46.440], ["M5", 39.180, 57.240], ["M5", 39.180, 68.040],
  ["M5", 39.180, 78.840], ["M5", 39.180, 89.640], ["M5", 39.180, 100.440], ["M5", 39.180, 111.240], ["M5", 44.580, 3.240], ["M5", 44.580, 14.040],
  ["M5", 44.580, 24.840], ["M5", 44.580, 35.640], ["M5", 44.580, 46.440], ["M5", 44.580, 57.240], ["M5", 44.580, 68.040], ["M5", 44.580, 78.840],
  ["M5", 44.580, 89.640], ["M5", 44.580, 100.440], ["M5", 44.580, 111.240], ["M5", 49.980, 3.240], ["M5", 49.980, 14.040], ["M5", 49.980, 24.840],
  ["M5", 49.980, 35.640], ["M5", 49.980, 46.440], ["M5", 49.980, 57.240], ["M5", 49.980, 68.040], ["M5", 49.980, 78.840], ["M5", 49.980, 89.640],
  ["M5", 49.980, 100.440], ["M5", 49.980, 111.240], ["M5", 55.380, 3.240], ["M5", 55.380, 14.040], ["M5", 55.380, 24.840], ["M5", 55.380, 35.640],
  ["M5", 55.380, 46.440], ["M5", 55.380, 57.240], ["M5", 55.380, 68.040], ["M5", 55.380, 78.840], ["M5", 55.380, 89.640], ["M5", 55.380, 100.440],
  ["M5", 55.380, 111.240],
]
