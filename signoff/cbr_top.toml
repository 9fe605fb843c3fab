# cbr_top sign-off configuration

include = "signoff/cbr_top.limits.toml"
design = "design.json"

# The top holds about 400,000 cells with its tiles, so every tool gets four
# times its usual time
patience = 4

# The tile's final views come from its second ECO round; -D tile_views=DIR
# points elsewhere
[vars]
tile_views = "build/tile/results/asap7/cbr_tile/eco2"

[[mode]]
name = "func"
sdc = ["flow/top/cbr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/cbr_top_shift.sdc"]

[files]
synth = "build/top/results/asap7/cbr_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/cbr_top/vt/6_final.odb"
gds = "build/top/results/asap7/cbr_top/vt/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "cbr_tile"
lef = "$tile_views/cbr_tile.lef"
gds = "$tile_views/6_final.gds"
lib = { slow = "$tile_views/cbr_tile_slow.lib", typical = "$tile_views/cbr_tile_typ.lib", fast = "$tile_views/cbr_tile_fast.lib" }

# Scan flops are swapped in at the floorplan, and the chains are stitched later
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after synthesis, and the chains are stitched in the layout"

# Lockup latches
[[allow]]
what = "latch"
names = ["u_tile_*_scan_lockup"]
reason = "one lockup latch between the top's scan segment and each tile's chain (specification, Test, reset and clock gating)"

# Input tlast is accepted on every stream and ignored
[[allow]]
what = "unread_input"
names = ["s_col_tlast", "s_his_tlast", "s_ids_tlast"]
reason = "the configured height decides where each strip ends, so input tlast is ignored (interface, input streams)"

# Bits 31:30 of every output color word are 0
[[allow]]
what = "constant_output"
names = ["m_out_tdata[30]", "m_out_tdata[31]",
         "m_out_tdata[62]", "m_out_tdata[63]",
         "m_out_tdata[94]", "m_out_tdata[95]",
         "m_out_tdata[126]", "m_out_tdata[127]",
         "m_out_tdata[158]", "m_out_tdata[159]",
         "m_out_tdata[190]", "m_out_tdata[191]",
         "m_out_tdata[222]", "m_out_tdata[223]",
         "m_out_tdata[254]", "m_out_tdata[255]",
         "m_out_tdata[286]", "m_out_tdata[287]",
         "m_out_tdata[318]", "m_out_tdata[319]",
         "m_out_tdata[350]", "m_out_tdata[351]",
         "m_out_tdata[382]", "m_out_tdata[383]",
         "m_out_tdata[414]", "m_out_tdata[415]",
         "m_out_tdata[446]", "m_out_tdata[447]",
         "m_out_tdata[478]", "m_out_tdata[479]",
         "m_out_tdata[510]", "m_out_tdata[511]"]
reason = "bits 31:30 of every color word are 0 on output (specification, Formats)"

# SRAM power
# The SRAM model has no power view, so each macro is counted at 3 mW. Each
# tile draws the power of its own sign-off run.
[power]
macro_mw.fakeram7_64x256 = 3.0

# Bump feed points
# Written by flow/top/bumps.tcl from the floorplan database: run make top-bumps after a grid change.
sources.VDD = [
  ["M9", 11.320, 26.620],
  ["M9", 11.320, 32.620],
  ["M9", 11.320, 38.620],
  ["M9", 11.320, 76.620],
  ["M9", 11.320, 82.620],
  ["M9", 11.320, 88.620],
  ["M9", 11.320, 126.620],
  ["M9", 11.320, 132.620],
  ["M9", 11.320, 138.620],
  ["M9", 11.320, 176.620],
  ["M9", 11.320, 182.620],
  ["M9", 11.320, 188.620],
  ["M9", 11.320, 226.620],
  ["M9", 11.320, 232.620],
  ["M9", 11.320, 238.620],
  ["M9", 11.320, 276.620],
  ["M9", 11.320, 282.620],
  ["M9", 11.320, 288.620],
  ["M9", 11.320, 326.620],
  ["M9", 11.320, 332.620],
  ["M9", 11.320, 338.620],
  ["M9", 61.320, 26.620],
  ["M9", 61.320, 32.620],
  ["M9", 61.320, 38.620],
  ["M9", 61.320, 76.620],
  ["M9", 61.320, 82.620],
  ["M9", 61.320, 88.620],
  ["M9", 61.320, 126.620],
  ["M9", 61.320, 132.620],
  ["M9", 61.320, 138.620],
  ["M9", 61.320, 176.620],
  ["M9", 61.320, 182.620],
  ["M9", 61.320, 188.620],
  ["M9", 61.320, 226.620],
  ["M9", 61.320, 232.620],
  ["M9", 61.320, 238.620],
  ["M9", 61.320, 276.620],
  ["M9", 61.320, 282.620],
  ["M9", 61.320, 288.620],
  ["M9", 61.320, 326.620],
  ["M9", 61.320, 332.620],
  ["M9", 61.320, 338.620],
  ["M9", 111.320, 26.620],
  ["M9", 111.320, 32.620],
  ["M9", 111.320, 38.620],
  ["M9", 111.320, 76.620],
  ["M9", 111.320, 82.620],
  ["M9", 111.320, 88.620],
  ["M9", 111.320, 126.620],
  ["M9", 111.320, 132.620],
  ["M9", 111.320, 138.620],
  ["M9", 111.320, 176.620],
  ["M9", 111.320, 182.620],
  ["M9", 111.320, 188.620],
  ["M9", 111.320, 226.620],
  ["M9", 111.320, 232.620],
  ["M9", 111.320, 238.620],
  ["M9", 111.320, 276.620],
  ["M9", 111.320, 282.620],
  ["M9", 111.320, 288.620],
  ["M9", 111.320, 326.620],
  ["M9", 111.320, 332.620],
  ["M9", 111.320, 338.620],
  ["M9", 161.320, 26.620],
  ["M9", 161.320, 32.620],
  ["M9", 161.320, 38.620],
  ["M9", 161.320, 76.620],
  ["M9", 161.320, 82.620],
  ["M9", 161.320, 88.620],
  ["M9", 161.320, 126.620],
  ["M9", 161.320, 132.620],
  ["M9", 161.320, 138.620],
  ["M9", 161.320, 176.620],
  ["M9", 161.320, 182.620],
  ["M9", 161.320, 188.620],
  ["M9", 161.320, 226.620],
  ["M9", 161.320, 232.620],
  ["M9", 161.320, 238.620],
  ["M9", 161.320, 276.620],
  ["M9", 161.320, 282.620],
  ["M9", 161.320, 288.620],
  ["M9", 161.320, 326.620],
  ["M9", 161.320, 332.620],
  ["M9", 161.320, 338.620],
  ["M9", 211.320, 26.620],
  ["M9", 211.320, 32.620],
  ["M9", 211.320, 38.620],
  ["M9", 211.320, 76.620],
  ["M9", 211.320, 82.620],
  ["M9", 211.320, 88.620],
  ["M9", 211.320, 126.620],
  ["M9", 211.320, 132.620],
  ["M9", 211.320, 138.620],
  ["M9", 211.320, 176.620],
  ["M9", 211.320, 182.620],
  ["M9", 211.320, 188.620],
  ["M9", 211.320, 226.620],
  ["M9", 211.320, 232.620],
  ["M9", 211.320, 238.620],
  ["M9", 211.320, 276.620],
  ["M9", 211.320, 282.620],
  ["M9", 211.320, 288.620],
  ["M9", 211.320, 326.620],
  ["M9", 211.320, 332.620],
  ["M9", 211.320, 338.620],
  ["M9", 261.320, 26.620],
  ["M9", 261.320, 32.620],
  ["M9", 261.320, 38.620],
  ["M9", 261.320, 76.620],
  ["M9", 261.320, 82.620],
  ["M9", 261.320, 88.620],
  ["M9", 261.320, 126.620],
  ["M9", 261.320, 132.620],
  ["M9", 261.320, 138.620],
  ["M9", 261.320, 176.620],
  ["M9", 261.320, 182.620],
  ["M9", 261.320, 188.620],
  ["M9", 261.320, 226.620],
  ["M9", 261.320, 232.620],
  ["M9", 261.320, 238.620],
  ["M9", 261.320, 276.620],
  ["M9", 261.320, 282.620],
  ["M9", 261.320, 288.620],
  ["M9", 261.320, 326.620],
  ["M9", 261.320, 332.620],
  ["M9", 261.320, 338.620],
  ["M9", 311.320, 26.620],
  ["M9", 311.320, 32.620],
  ["M9", 311.320, 38.620],
  ["M9", 311.320, 76.620],
  ["M9", 311.320, 82.620],
  ["M9", 311.320, 88.620],
  ["M9", 311.320, 126.620],
  ["M9", 311.320, 132.620],
  ["M9", 311.320, 138.620],
  ["M9", 311.320, 176.620],
  ["M9", 311.320, 182.620],
  ["M9", 311.320, 188.620],
  ["M9", 311.320, 226.620],
  ["M9", 311.320, 232.620],
  ["M9", 311.320, 238.620],
  ["M9", 311.320, 276.620],
  ["M9", 311.320, 282.620],
  ["M9", 311.320, 288.620],
  ["M9", 311.320, 326.620],
  ["M9", 311.320, 332.620],
  ["M9", 311.320, 338.620],
  ["M9", 361.320, 26.620],
  ["M9", 361.320, 32.620],
  ["M9", 361.320, 38.620],
  ["M9", 361.320, 76.620],
  ["M9", 361.320, 82.620],
  ["M9", 361.320, 88.620],
  ["M9", 361.320, 126.620],
  ["M9", 361.320, 132.620],
  ["M9", 361.320, 138.620],
  ["M9", 361.320, 176.620],
  ["M9", 361.320, 182.620],
  ["M9", 361.320, 188.620],
  ["M9", 361.320, 226.620],
  ["M9", 361.320, 232.620],
  ["M9", 361.320, 238.620],
  ["M9", 361.320, 276.620],
  ["M9", 361.320, 282.620],
  ["M9", 361.320, 288.620],
  ["M9", 361.320, 326.620],
  ["M9", 361.320, 332.620],
  ["M9", 361.320, 338.620],
  ["M9", 411.320, 26.620],
  ["M9", 411.320, 32.620],
  ["M9", 411.320, 38.620],
  ["M9", 411.320, 76.620],
  ["M9", 411.320, 82.620],
  ["M9", 411.320, 88.620],
  ["M9", 411.320, 126.620],
  ["M9", 411.320, 132.620],
  ["M9", 411.320, 138.620],
  ["M9", 411.320, 176.620],
  ["M9", 411.320, 182.620],
  ["M9", 411.320, 188.620],
  ["M9", 411.320, 226.620],
  ["M9", 411.320, 232.620],
  ["M9", 411.320, 238.620],
  ["M9", 411.320, 276.620],
  ["M9", 411.320, 282.620],
  ["M9", 411.320, 288.620],
  ["M9", 411.320, 326.620],
  ["M9", 411.320, 332.620],
  ["M9", 411.320, 338.620],
  ["M9", 461.320, 26.620],
  ["M9", 461.320, 32.620],
  ["M9", 461.320, 38.620],
  ["M9", 461.320, 76.620],
  ["M9", 461.320, 82.620],
  ["M9", 461.320, 88.620],
  ["M9", 461.320, 126.620],
  ["M9", 461.320, 132.620],
  ["M9", 461.320, 138.620],
  ["M9", 461.320, 176.620],
  ["M9", 461.320, 182.620],
  ["M9", 461.320, 188.620],
  ["M9", 461.320, 226.620],
  ["M9", 461.320, 232.620],
  ["M9", 461.320, 238.620],
  ["M9", 461.320, 276.620],
  ["M9", 461.320, 282.620],
  ["M9", 461.320, 288.620],
  ["M9", 461.320, 326.620],
  ["M9", 461.320, 332.620],
  ["M9", 461.320, 338.620],
  ["M9", 511.320, 26.620],
  ["M9", 511.320, 32.620],
  ["M9", 511.320, 38.620],
  ["M9", 511.320, 76.620],
  ["M9", 511.320, 82.620],
  ["M9", 511.320, 88.620],
  ["M9", 511.320, 126.620],
  ["M9", 511.320, 132.620],
  ["M9", 511.320, 138.620],
  ["M9", 511.320, 176.620],
  ["M9", 511.320, 182.620],
  ["M9", 511.320, 188.620],
  ["M9", 511.320, 226.620],
  ["M9", 511.320, 232.620],
  ["M9", 511.320, 238.620],
  ["M9", 511.320, 276.620],
  ["M9", 511.320, 282.620],
  ["M9", 511.320, 288.620],
  ["M9", 511.320, 326.620],
  ["M9", 511.320, 332.620],
  ["M9", 511.320, 338.620],
  ["M9", 561.320, 26.620],
  ["M9", 561.320, 32.620],
  ["M9", 561.320, 38.620],
  ["M9", 561.320, 76.620],
  ["M9", 561.320, 82.620],
  ["M9", 561.320, 88.620],
  ["M9", 561.320, 126.620],
  ["M9", 561.320, 132.620],
  ["M9", 561.320, 138.620],
  ["M9", 561.320, 176.620],
  ["M9", 561.320, 182.620],
  ["M9", 561.320, 188.620],
  ["M9", 561.320, 226.620],
  ["M9", 561.320, 232.620],
  ["M9", 561.320, 238.620],
  ["M9", 561.320, 276.620],
  ["M9", 561.320, 282.620],
  ["M9", 561.320, 288.620],
  ["M9", 561.320, 326.620],
  ["M9", 561.320, 332.620],
  ["M9", 561.320, 338.620],
  ["M9", 611.320, 26.620],
  ["M9", 611.320, 32.620],
  ["M9", 611.320, 38.620],
  ["M9", 611.320, 76.620],
  ["M9", 611.320, 82.620],
  ["M9", 611.320, 88.620],
  ["M9", 611.320, 126.620],
  ["M9", 611.320, 132.620],
  ["M9", 611.320, 138.620],
  ["M9", 611.320, 176.620],
  ["M9", 611.320, 182.620],
  ["M9", 611.320, 188.620],
  ["M9", 611.320, 226.620],
  ["M9", 611.320, 232.620],
  ["M9", 611.320, 238.620],
  ["M9", 611.320, 276.620],
  ["M9", 611.320, 282.620],
  ["M9", 611.320, 288.620],
  ["M9", 611.320, 326.620],
  ["M9", 611.320, 332.620],
  ["M9", 611.320, 338.620],
  ["M9", 661.320, 26.620],
  ["M9", 661.320, 32.620],
  ["M9", 661.320, 38.620],
  ["M9", 661.320, 76.620],
  ["M9", 661.320, 82.620],
  ["M9", 661.320, 88.620],
  ["M9", 661.320, 126.620],
  ["M9", 661.320, 132.620],
  ["M9", 661.320, 138.620],
  ["M9", 661.320, 176.620],
  ["M9", 661.320, 182.620],
  ["M9", 661.320, 188.620],
  ["M9", 661.320, 226.620],
  ["M9", 661.320, 232.620],
  ["M9", 661.320, 238.620],
  ["M9", 661.320, 276.620],
  ["M9", 661.320, 282.620],
  ["M9", 661.320, 288.620],
  ["M9", 661.320, 326.620],
  ["M9", 661.320, 332.620],
  ["M9", 661.320, 338.620],
  ["M9", 711.320, 26.620],
  ["M9", 711.320, 32.620],
  ["M9", 711.320, 38.620],
  ["M9", 711.320, 76.620],
  ["M9", 711.320, 82.620],
  ["M9", 711.320, 88.620],
  ["M9", 711.320, 126.620],
  ["M9", 711.320, 132.620],
  ["M9", 711.320, 138.620],
  ["M9", 711.320, 176.620],
  ["M9", 711.320, 182.620],
  ["M9", 711.320, 188.620],
  ["M9", 711.320, 226.620],
  ["M9", 711.320, 232.620],
  ["M9", 711.320, 238.620],
  ["M9", 711.320, 276.620],
  ["M9", 711.320, 282.620],
  ["M9", 711.320, 288.620],
  ["M9", 711.320, 326.620],
  ["M9", 711.320, 332.620],
  ["M9", 711.320, 338.620],
]
sources.VSS = [
  ["M9", 36.320, 51.620],
  ["M9", 36.320, 57.620],
  ["M9", 36.320, 63.620],
  ["M9", 36.320, 101.620],
  ["M9", 36.320, 107.620],
  ["M9", 36.320, 113.620],
  ["M9", 36.320, 151.620],
  ["M9", 36.320, 157.620],
  ["M9", 36.320, 163.620],
  ["M9", 36.320, 201.620],
  ["M9", 36.320, 207.620],
  ["M9", 36.320, 213.620],
  ["M9", 36.320, 251.620],
  ["M9", 36.320, 257.620],
  ["M9", 36.320, 263.620],
  ["M9", 36.320, 301.620],
  ["M9", 36.320, 307.620],
  ["M9", 36.320, 313.620],
  ["M9", 86.320, 51.620],
  ["M9", 86.320, 57.620],
  ["M9", 86.320, 63.620],
  ["M9", 86.320, 101.620],
  ["M9", 86.320, 107.620],
  ["M9", 86.320, 113.620],
  ["M9", 86.320, 151.620],
  ["M9", 86.320, 157.620],
  ["M9", 86.320, 163.620],
  ["M9", 86.320, 201.620],
  ["M9", 86.320, 207.620],
  ["M9", 86.320, 213.620],
  ["M9", 86.320, 251.620],
  ["M9", 86.320, 257.620],
  ["M9", 86.320, 263.620],
  ["M9", 86.320, 301.620],
  ["M9", 86.320, 307.620],
  ["M9", 86.320, 313.620],
  ["M9", 136.320, 51.620],
  ["M9", 136.320, 57.620],
  ["M9", 136.320, 63.620],
  ["M9", 136.320, 101.620],
  ["M9", 136.320, 107.620],
  ["M9", 136.320, 113.620],
  ["M9", 136.320, 151.620],
  ["M9", 136.320, 157.620],
  ["M9", 136.320, 163.620],
  ["M9", 136.320, 201.620],
  ["M9", 136.320, 207.620],
  ["M9", 136.320, 213.620],
  ["M9", 136.320, 251.620],
  ["M9", 136.320, 257.620],
  ["M9", 136.320, 263.620],
  ["M9", 136.320, 301.620],
  ["M9", 136.320, 307.620],
  ["M9", 136.320, 313.620],
  ["M9", 186.320, 51.620],
  ["M9", 186.320, 57.620],
  ["M9", 186.320, 63.620],
  ["M9", 186.320, 101.620],
  ["M9", 186.320, 107.620],
  ["M9", 186.320, 113.620],
  ["M9", 186.320, 151.620],
  ["M9", 186.320, 157.620],
  ["M9", 186.320, 163.620],
  ["M9", 186.320, 201.620],
  ["M9", 186.320, 207.620],
  ["M9", 186.320, 213.620],
  ["M9", 186.320, 251.620],
  ["M9", 186.320, 257.620],
  ["M9", 186.320, 263.620],
  ["M9", 186.320, 301.620],
  ["M9", 186.320, 307.620],
  ["M9", 186.320, 313.620],
  ["M9", 236.320, 51.620],
  ["M9", 236.320, 57.620],
  ["M9", 236.320, 63.620],
  ["M9", 236.320, 101.620],
  ["M9", 236.320, 107.620],
  ["M9", 236.320, 113.620],
  ["M9", 236.320, 151.620],
  ["M9", 236.320, 157.620],
  ["M9", 236.320, 163.620],
  ["M9", 236.320, 201.620],
  ["M9", 236.320, 207.620],
  ["M9", 236.320, 213.620],
  ["M9", 236.320, 251.620],
  ["M9", 236.320, 257.620],
  ["M9", 236.320, 263.620],
  ["M9", 236.320, 301.620],
  ["M9", 236.320, 307.620],
  ["M9", 236.320, 313.620],
  ["M9", 286.320, 51.620],
  ["M9", 286.320, 57.620],
  ["M9", 286.320, 63.620],
  ["M9", 286.320, 101.620],
  ["M9", 286.320, 107.620],
  ["M9", 286.320, 113.620],
  ["M9", 286.320, 151.620],
  ["M9", 286.320, 157.620],
  ["M9", 286.320, 163.620],
  ["M9", 286.320, 201.620],
  ["M9", 286.320, 207.620],
  ["M9", 286.320, 213.620],
  ["M9", 286.320, 251.620],
  ["M9", 286.320, 257.620],
  ["M9", 286.320, 263.620],
  ["M9", 286.320, 301.620],
  ["M9", 286.320, 307.620],
  ["M9", 286.320, 313.620],
  ["M9", 336.320, 51.620],
  ["M9", 336.320, 57.620],
  ["M9", 336.320, 63.620],
  ["M9", 336.320, 101.620],
  ["M9", 336.320, 107.620],
  ["M9", 336.320, 113.620],
  ["M9", 336.320, 151.620],
  ["M9", 336.320, 157.620],
  ["M9", 336.320, 163.620],
  ["M9", 336.320, 201.620],
  ["M9", 336.320, 207.620],
  ["M9", 336.320, 213.620],
  ["M9", 336.320, 251.620],
  ["M9", 336.320, 257.620],
  ["M9", 336.320, 263.620],
  ["M9", 336.320, 301.620],
  ["M9", 336.320, 307.620],
  ["M9", 336.320, 313.620],
  ["M9", 386.320, 51.620],
  ["M9", 386.320, 57.620],
  ["M9", 386.320, 63.620],
  ["M9", 386.320, 101.620],
  ["M9", 386.320, 107.620],
  ["M9", 386.320, 113.620],
  ["M9", 386.320, 151.620],
  ["M9", 386.320, 157.620],
  ["M9", 386.320, 163.620],
  ["M9", 386.320, 201.620],
  ["M9", 386.320, 207.620],
  ["M9", 386.320, 213.620],
  ["M9", 386.320, 251.620],
  ["M9", 386.320, 257.620],
  ["M9", 386.320, 263.620],
  ["M9", 386.320, 301.620],
  ["M9", 386.320, 307.620],
  ["M9", 386.320, 313.620],
  ["M9", 436.320, 51.620],
  ["M9", 436.320, 57.620],
  ["M9", 436.320, 63.620],
  ["M9", 436.320, 101.620],
  ["M9", 436.320, 107.620],
  ["M9", 436.320, 113.620],
  ["M9", 436.320, 151.620],
  ["M9", 436.320, 157.620],
  ["M9", 436.320, 163.620],
  ["M9", 436.320, 201.620],
  ["M9", 436.320, 207.620],
  ["M9", 436.320, 213.620],
  ["M9", 436.320, 251.620],
  ["M9", 436.320, 257.620],
  ["M9", 436.320, 263.620],
  ["M9", 436.320, 301.620],
  ["M9", 436.320, 307.620],
  ["M9", 436.320, 313.620],
  ["M9", 486.320, 51.620],
  ["M9", 486.320, 57.620],
  ["M9", 486.320, 63.620],
  ["M9", 486.320, 101.620],
  ["M9", 486.320, 107.620],
  ["M9", 486.320, 113.620],
  ["M9", 486.320, 151.620],
  ["M9", 486.320, 157.620],
  ["M9", 486.320, 163.620],
  ["M9", 486.320, 201.620],
  ["M9", 486.320, 207.620],
  ["M9", 486.320, 213.620],
  ["M9", 486.320, 251.620],
  ["M9", 486.320, 257.620],
  ["M9", 486.320, 263.620],
  ["M9", 486.320, 301.620],
  ["M9", 486.320, 307.620],
  ["M9", 486.320, 313.620],
  ["M9", 536.320, 51.620],
  ["M9", 536.320, 57.620],
  ["M9", 536.320, 63.620],
  ["M9", 536.320, 101.620],
  ["M9", 536.320, 107.620],
  ["M9", 536.320, 113.620],
  ["M9", 536.320, 151.620],
  ["M9", 536.320, 157.620],
  ["M9", 536.320, 163.620],
  ["M9", 536.320, 201.620],
  ["M9", 536.320, 207.620],
  ["M9", 536.320, 213.620],
  ["M9", 536.320, 251.620],
  ["M9", 536.320, 257.620],
  ["M9", 536.320, 263.620],
  ["M9", 536.320, 301.620],
  ["M9", 536.320, 307.620],
  ["M9", 536.320, 313.620],
  ["M9", 586.320, 51.620],
  ["M9", 586.320, 57.620],
  ["M9", 586.320, 63.620],
  ["M9", 586.320, 101.620],
  ["M9", 586.320, 107.620],
  ["M9", 586.320, 113.620],
  ["M9", 586.320, 151.620],
  ["M9", 586.320, 157.620],
  ["M9", 586.320, 163.620],
  ["M9", 586.320, 201.620],
  ["M9", 586.320, 207.620],
  ["M9", 586.320, 213.620],
  ["M9", 586.320, 251.620],
  ["M9", 586.320, 257.620],
  ["M9", 586.320, 263.620],
  ["M9", 586.320, 301.620],
  ["M9", 586.320, 307.620],
  ["M9", 586.320, 313.620],
  ["M9", 636.320, 51.620],
  ["M9", 636.320, 57.620],
  ["M9", 636.320, 63.620],
  ["M9", 636.320, 101.620],
  ["M9", 636.320, 107.620],
  ["M9", 636.320, 113.620],
  ["M9", 636.320, 151.620],
  ["M9", 636.320, 157.620],
  ["M9", 636.320, 163.620],
  ["M9", 636.320, 201.620],
  ["M9", 636.320, 207.620],
  ["M9", 636.320, 213.620],
  ["M9", 636.320, 251.620],
  ["M9", 636.320, 257.620],
  ["M9", 636.320, 263.620],
  ["M9", 636.320, 301.620],
  ["M9", 636.320, 307.620],
  ["M9", 636.320, 313.620],
  ["M9", 686.320, 51.620],
  ["M9", 686.320, 57.620],
  ["M9", 686.320, 63.620],
  ["M9", 686.320, 101.620],
  ["M9", 686.320, 107.620],
  ["M9", 686.320, 113.620],
  ["M9", 686.320, 151.620],
  ["M9", 686.320, 157.620],
  ["M9", 686.320, 163.620],
  ["M9", 686.320, 201.620],
  ["M9", 686.320, 207.620],
  ["M9", 686.320, 213.620],
  ["M9", 686.320, 251.620],
  ["M9", 686.320, 257.620],
  ["M9", 686.320, 263.620],
  ["M9", 686.320, 301.620],
  ["M9", 686.320, 307.620],
  ["M9", 686.320, 313.620],
]
