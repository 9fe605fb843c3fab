# cbr_tile sign-off configuration

include = "signoff/cbr_tile.limits.toml"
design = "designs/cbr_tile.json"

[[mode]]
name = "func"
sdc = ["flow/tile/cbr_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/tile/cbr_tile_shift.sdc"]

[files]
# The tile's second ECO round is its final database
synth = "build/tile/results/asap7/cbr_tile/base/1_2_yosys.v"
odb = "build/tile/results/asap7/cbr_tile/eco2/6_final.odb"
gds = "build/tile/results/asap7/cbr_tile/eco2/6_final.gds"

# The top's bench instantiates the strip-buffer SRAMs around the tiles
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# Port budgets: the top keeps 40% of the period on each side
[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The straps are tied off at the top, differently for each instance
[[crossing]]
scheme = "static"
from = ["cfg_left_edge", "cfg_right_edge", "cfg_col_odd"]
reason = "straps tied off at the top for each instance, which never switch"

# Scan flops are swapped in at the floorplan, and chains stitched later
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops replace plain flops after synthesis, and the chains are stitched in the layout"
