include = "signoff/fec_top.limits.toml"
design = "design.json"

[files]
synth = "build/fec_top/1_synth.v"
def = "build/fec_top/final.def"
gds = "build/fec_top/final.gds"

# ENGINES AND REGISTER FILES
[[macro]]
name = "fec_engine"
lef = "build/fec_engine/routed_views/fec_engine.lef"
gds = "build/fec_engine/final.gds"
lib = { slow = "build/fec_engine/routed_views/fec_engine_slow.lib", typical = "build/fec_engine/routed_views/fec_engine_typical.lib", fast = "build/fec_engine/routed_views/fec_engine_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "every register is a 32-bit word and only word transfers are accepted, so the byte address bits are not decoded; HTRANS[0] only tells SEQ from NONSEQ, and both start a transfer alike"

# POWER
# Bump pads of 16 um stand on a 40 um grid for each rail, with the VSS grid
# 10 um east and 20 um north of the VDD grid. Each pad lands on the M9 strap
# of its rail nearest its grid column and feeds it at five points over its
# 16 um. These are the integration notes' bump positions, laid by the
# specification's rule of at most 40 um between bumps of one rail until the
# package gives its bump map. The list below is written by
# scripts/bump_sources.py from the routed mesh: run it again when the die or
# the mesh changes.
[power]
sources.VDD = [
  ["M9", 20.54, 22.0], ["M9", 20.54, 26.0], ["M9", 20.54, 30.0], ["M9", 20.54, 34.0], ["M9", 20.54, 38.0],
  ["M9", 20.54, 62.0], ["M9", 20.54, 66.0], ["M9", 20.54, 70.0], ["M9", 20.54, 74.0], ["M9", 20.54, 78.0],
  ["M9", 20.54, 102.0], ["M9", 20.54, 106.0], ["M9", 20.54, 110.0], ["M9", 20.54, 114.0], ["M9", 20.54, 118.0],
  ["M9", 20.54, 142.0], ["M9", 20.54, 146.0], ["M9", 20.54, 150.0], ["M9", 20.54, 154.0], ["M9", 20.54, 158.0],
  ["M9", 20.54, 182.0], ["M9", 20.54, 186.0], ["M9", 20.54, 190.0], ["M9", 20.54, 194.0], ["M9", 20.54, 198.0],
  ["M9", 60.54, 22.0], ["M9", 60.54, 26.0], ["M9", 60.54, 30.0], ["M9", 60.54, 34.0], ["M9", 60.54, 38.0],
  ["M9", 60.54, 62.0], ["M9", 60.54, 66.0], ["M9", 60.54, 70.0], ["M9", 60.54, 74.0], ["M9", 60.54, 78.0],
  ["M9", 60.54, 102.0], ["M9", 60.54, 106.0], ["M9", 60.54, 110.0], ["M9", 60.54, 114.0], ["M9", 60.54, 118.0],
  ["M9", 60.54, 142.0], ["M9", 60.54, 146.0], ["M9", 60.54, 150.0], ["M9", 60.54, 154.0], ["M9", 60.54, 158.0],
  ["M9", 60.54, 182.0], ["M9", 60.54, 186.0], ["M9", 60.54, 190.0], ["M9", 60.54, 194.0], ["M9", 60.54, 198.0],
  ["M9", 100.54, 22.0], ["M9", 100.54, 26.0], ["M9", 100.54, 30.0], ["M9", 100.54, 34.0], ["M9", 100.54, 38.0],
  ["M9", 100.54, 62.0], ["M9", 100.54, 66.0], ["M9", 100.54, 70.0], ["M9", 100.54, 74.0], ["M9", 100.54, 78.0],
  ["M9", 100.54, 102.0], ["M9", 100.54, 106.0], ["M9", 100.54, 110.0], ["M9", 100.54, 114.0], ["M9", 100.54, 118.0],
  ["M9", 100.54, 142.0], ["M9", 100.54, 146.0], ["M9", 100.54, 150.0], ["M9", 100.54, 154.0], ["M9", 100.54, 158.0],
  ["M9", 100.54, 182.0], ["M9", 100.54, 186.0], ["M9", 100.54, 190.0], ["M9", 100.54, 194.0], ["M9", 100.54, 198.0],
  ["M9", 140.54, 22.0], ["M9", 140.54, 26.0], ["M9", 140.54, 30.0], ["M9", 140.54, 34.0], ["M9", 140.54, 38.0],
  ["M9", 140.54, 62.0], ["M9", 140.54, 66.0], ["M9", 140.54, 70.0], ["M9", 140.54, 74.0], ["M9", 140.54, 78.0],
  ["M9", 140.54, 102.0], ["M9", 140.54, 106.0], ["M9", 140.54, 110.0], ["M9", 140.54, 114.0], ["M9", 140.54, 118.0],
  ["M9", 140.54, 142.0], ["M9", 140.54, 146.0], ["M9", 140.54, 150.0], ["M9", 140.54, 154.0], ["M9", 140.54, 158.0],
  ["M9", 140.54, 182.0], ["M9", 140.54, 186.0], ["M9", 140.54, 190.0], ["M9", 140.54, 194.0], ["M9", 140.54, 198.0],
  ["M9", 180.54, 22.0], ["M9", 180.54, 26.0], ["M9", 180.54, 30.0], ["M9", 180.54, 34.0], ["M9", 180.54, 38.0],
  ["M9", 180.54, 62.0], ["M9", 180.54, 66.0], ["M9", 180.54, 70.0], ["M9", 180.54, 74.0], ["M9", 180.54, 78.0],
  ["M9", 180.54, 102.0], ["M9", 180.54, 106.0], ["M9", 180.54, 110.0], ["M9", 180.54, 114.0], ["M9", 180.54, 118.0],
  ["M9", 180.54, 142.0], ["M9", 180.54, 146.0], ["M9", 180.54, 150.0], ["M9", 180.54, 154.0], ["M9", 180.54, 158.0],
  ["M9", 180.54, 182.0], ["M9", 180.54, 186.0], ["M9", 180.54, 190.0], ["M9", 180.54, 194.0], ["M9", 180.54, 198.0],
  ["M9", 220.54, 22.0], ["M9", 220.54, 26.0], ["M9", 220.54, 30.0], ["M9", 220.54, 34.0], ["M9", 220.54, 38.0],
  ["M9", 220.54, 62.0], ["M9", 220.54, 66.0], ["M9", 220.54, 70.0], ["M9", 220.54, 74.0], ["M9", 220.54, 78.0],
  ["M9", 220.54, 102.0], ["M9", 220.54, 106.0], ["M9", 220.54, 110.0], ["M9", 220.54, 114.0], ["M9", 220.54, 118.0],
  ["M9", 220.54, 142.0], ["M9", 220.54, 146.0], ["M9", 220.54, 150.0], ["M9", 220.54, 154.0], ["M9", 220.54, 158.0],
  ["M9", 220.54, 182.0], ["M9", 220.54, 186.0], ["M9", 220.54, 190.0], ["M9", 220.54, 194.0], ["M9", 220.54, 198.0],
  ["M9", 260.54, 22.0], ["M9", 260.54, 26.0], ["M9", 260.54, 30.0], ["M9", 260.54, 34.0], ["M9", 260.54, 38.0],
  ["M9", 260.54, 62.0], ["M9", 260.54, 66.0], ["M9", 260.54, 70.0], ["M9", 260.54, 74.0], ["M9", 260.54, 78.0],
  ["M9", 260.54, 102.0], ["M9", 260.54, 106.0], ["M9", 260.54, 110.0], ["M9", 260.54, 114.0], ["M9", 260.54, 118.0],
  ["M9", 260.54, 142.0], ["M9", 260.54, 146.0], ["M9", 260.54, 150.0], ["M9", 260.54, 154.0], ["M9", 260.54, 158.0],
  ["M9", 260.54, 182.0], ["M9", 260.54, 186.0], ["M9", 260.54, 190.0], ["M9", 260.54, 194.0], ["M9", 260.54, 198.0],
  ["M9", 300.54, 22.0], ["M9", 300.54, 26.0], ["M9", 300.54, 30.0], ["M9", 300.54, 34.0], ["M9", 300.54, 38.0],
  ["M9", 300.54, 62.0], ["M9", 300.54, 66.0], ["M9", 300.54, 70.0], ["M9", 300.54, 74.0], ["M9", 300.54, 78.0],
  ["M9", 300.54, 102.0], ["M9", 300.54, 106.0], ["M9", 300.54, 110.0], ["M9", 300.54, 114.0], ["M9", 300.54, 118.0],
  ["M9", 300.54, 142.0], ["M9", 300.54, 146.0], ["M9", 300.54, 150.0], ["M9", 300.54, 154.0], ["M9", 300.54, 158.0],
  ["M9", 300.54, 182.0], ["M9", 300.54, 186.0], ["M9", 300.54, 190.0], ["M9", 300.54, 194.0], ["M9", 300.54, 198.0],
  ["M9", 340.54, 22.0], ["M9", 340.54, 26.0], ["M9", 340.54, 30.0], ["M9", 340.54, 34.0], ["M9", 340.54, 38.0],
  ["M9", 340.54, 62.0], ["M9", 340.54, 66.0], ["M9", 340.54, 70.0], ["M9", 340.54, 74.0], ["M9", 340.54, 78.0],
  ["M9", 340.54, 102.0], ["M9", 340.54, 106.0], ["M9", 340.54, 110.0], ["M9", 340.54, 114.0], ["M9", 340.54, 118.0],
  ["M9", 340.54, 142.0], ["M9", 340.54, 146.0], ["M9", 340.54, 150.0], ["M9", 340.54, 154.0], ["M9", 340.54, 158.0],
  ["M9", 340.54, 182.0], ["M9", 340.54, 186.0], ["M9", 340.54, 190.0], ["M9", 340.54, 194.0], ["M9", 340.54, 198.0],
  ["M9", 380.54, 22.0], ["M9", 380.54, 26.0], ["M9", 380.54, 30.0], ["M9", 380.54, 34.0], ["M9", 380.54, 38.0],
  ["M9", 380.54, 62.0], ["M9", 380.54, 66.0], ["M9", 380.54, 70.0], ["M9", 380.54, 74.0], ["M9", 380.54, 78.0],
  ["M9", 380.54, 102.0], ["M9", 380.54, 106.0], ["M9", 380.54, 110.0], ["M9", 380.54, 114.0], ["M9", 380.54, 118.0],
  ["M9", 380.54, 142.0], ["M9", 380.54, 146.0], ["M9", 380.54, 150.0], ["M9", 380.54, 154.0], ["M9", 380.54, 158.0],
  ["M9", 380.54, 182.0], ["M9", 380.54, 186.0], ["M9", 380.54, 190.0], ["M9", 380.54, 194.0], ["M9", 380.54, 198.0],
  ["M9", 420.54, 22.0], ["M9", 420.54, 26.0], ["M9", 420.54, 30.0], ["M9", 420.54, 34.0], ["M9", 420.54, 38.0],
  ["M9", 420.54, 62.0], ["M9", 420.54, 66.0], ["M9", 420.54, 70.0], ["M9", 420.54, 74.0], ["M9", 420.54, 78.0],
  ["M9", 420.54, 102.0], ["M9", 420.54, 106.0], ["M9", 420.54, 110.0], ["M9", 420.54, 114.0], ["M9", 420.54, 118.0],
  ["M9", 420.54, 142.0], ["M9", 420.54, 146.0], ["M9", 420.54, 150.0], ["M9", 420.54, 154.0], ["M9", 420.54, 158.0],
  ["M9", 420.54, 182.0], ["M9", 420.54, 186.0], ["M9", 420.54, 190.0], ["M9", 420.54, 194.0], ["M9", 420.54, 198.0],
  ["M9", 460.54, 22.0], ["M9", 460.54, 26.0], ["M9", 460.54, 30.0], ["M9", 460.54, 34.0], ["M9", 460.54, 38.0],
  ["M9", 460.54, 62.0], ["M9", 460.54, 66.0], ["M9", 460.54, 70.0], ["M9", 460.54, 74.0], ["M9", 460.54, 78.0],
  ["M9", 460.54, 102.0], ["M9", 460.54, 106.0], ["M9", 460.54, 110.0], ["M9", 460.54, 114.0], ["M9", 460.54, 118.0],
  ["M9", 460.54, 142.0], ["M9", 460.54, 146.0], ["M9", 460.54, 150.0], ["M9", 460.54, 154.0], ["M9", 460.54, 158.0],
  ["M9", 460.54, 182.0], ["M9", 460.54, 186.0], ["M9", 460.54, 190.0], ["M9", 460.54, 194.0], ["M9", 460.54, 198.0],
]
sources.VSS = [
  ["M9", 35.54, 42.0], ["M9", 35.54, 46.0], ["M9", 35.54, 50.0], ["M9", 35.54, 54.0], ["M9", 35.54, 58.0],
  ["M9", 35.54, 82.0], ["M9", 35.54, 86.0], ["M9", 35.54, 90.0], ["M9", 35.54, 94.0], ["M9", 35.54, 98.0],
  ["M9", 35.54, 122.0], ["M9", 35.54, 126.0], ["M9", 35.54, 130.0], ["M9", 35.54, 134.0], ["M9", 35.54, 138.0],
  ["M9", 35.54, 162.0], ["M9", 35.54, 166.0], ["M9", 35.54, 170.0], ["M9", 35.54, 174.0], ["M9", 35.54, 178.0],
  ["M9", 35.54, 202.0], ["M9", 35.54, 206.0], ["M9", 35.54, 210.0], ["M9", 35.54, 214.0], ["M9", 35.54, 218.0],
  ["M9", 65.54, 42.0], ["M9", 65.54, 46.0], ["M9", 65.54, 50.0], ["M9", 65.54, 54.0], ["M9", 65.54, 58.0],
  ["M9", 65.54, 82.0], ["M9", 65.54, 86.0], ["M9", 65.54, 90.0], ["M9", 65.54, 94.0], ["M9", 65.54, 98.0],
  ["M9", 65.54, 122.0], ["M9", 65.54, 126.0], ["M9", 65.54, 130.0], ["M9", 65.54, 134.0], ["M9", 65.54, 138.0],
  ["M9", 65.54, 162.0], ["M9", 65.54, 166.0], ["M9", 65.54, 170.0], ["M9", 65.54, 174.0], ["M9", 65.54, 178.0],
  ["M9", 65.54, 202.0], ["M9", 65.54, 206.0], ["M9", 65.54, 210.0], ["M9", 65.54, 214.0], ["M9", 65.54, 218.0],
  ["M9", 105.54, 42.0], ["M9", 105.54, 46.0], ["M9", 105.54, 50.0], ["M9", 105.54, 54.0], ["M9", 105.54, 58.0],
  ["M9", 105.54, 82.0], ["M9", 105.54, 86.0], ["M9", 105.54, 90.0], ["M9", 105.54, 94.0], ["M9", 105.54, 98.0],
  ["M9", 105.54, 122.0], ["M9", 105.54, 126.0], ["M9", 105.54, 130.0], ["M9", 105.54, 134.0], ["M9", 105.54, 138.0],
  ["M9", 105.54, 162.0], ["M9", 105.54, 166.0], ["M9", 105.54, 170.0], ["M9", 105.54, 174.0], ["M9", 105.54, 178.0],
  ["M9", 105.54, 202.0], ["M9", 105.54, 206.0], ["M9", 105.54, 210.0], ["M9", 105.54, 214.0], ["M9", 105.54, 218.0],
  ["M9", 155.54, 42.0], ["M9", 155.54, 46.0], ["M9", 155.54, 50.0], ["M9", 155.54, 54.0], ["M9", 155.54, 58.0],
  ["M9", 155.54, 82.0], ["M9", 155.54, 86.0], ["M9", 155.54, 90.0], ["M9", 155.54, 94.0], ["M9", 155.54, 98.0],
  ["M9", 155.54, 122.0], ["M9", 155.54, 126.0], ["M9", 155.54, 130.0], ["M9", 155.54, 134.0], ["M9", 155.54, 138.0],
  ["M9", 155.54, 162.0], ["M9", 155.54, 166.0], ["M9", 155.54, 170.0], ["M9", 155.54, 174.0], ["M9", 155.54, 178.0],
  ["M9", 155.54, 202.0], ["M9", 155.54, 206.0], ["M9", 155.54, 210.0], ["M9", 155.54, 214.0], ["M9", 155.54, 218.0],
  ["M9", 195.54, 42.0], ["M9", 195.54, 46.0], ["M9", 195.54, 50.0], ["M9", 195.54, 54.0], ["M9", 195.54, 58.0],
  ["M9", 195.54, 82.0], ["M9", 195.54, 86.0], ["M9", 195.54, 90.0], ["M9", 195.54, 94.0], ["M9", 195.54, 98.0],
  ["M9", 195.54, 122.0], ["M9", 195.54, 126.0], ["M9", 195.54, 130.0], ["M9", 195.54, 134.0], ["M9", 195.54, 138.0],
  ["M9", 195.54, 162.0], ["M9", 195.54, 166.0], ["M9", 195.54, 170.0], ["M9", 195.54, 174.0], ["M9", 195.54, 178.0],
  ["M9", 195.54, 202.0], ["M9", 195.54, 206.0], ["M9", 195.54, 210.0], ["M9", 195.54, 214.0], ["M9", 195.54, 218.0],
  ["M9", 235.54, 42.0], ["M9", 235.54, 46.0], ["M9", 235.54, 50.0], ["M9", 235.54, 54.0], ["M9", 235.54, 58.0],
  ["M9", 235.54, 82.0], ["M9", 235.54, 86.0], ["M9", 235.54, 90.0], ["M9", 235.54, 94.0], ["M9", 235.54, 98.0],
  ["M9", 235.54, 122.0], ["M9", 235.54, 126.0], ["M9", 235.54, 130.0], ["M9", 235.54, 134.0], ["M9", 235.54, 138.0],
  ["M9", 235.54, 162.0], ["M9", 235.54, 166.0], ["M9", 235.54, 170.0], ["M9", 235.54, 174.0], ["M9", 235.54, 178.0],
  ["M9", 235.54, 202.0], ["M9", 235.54, 206.0], ["M9", 235.54, 210.0], ["M9", 235.54, 214.0], ["M9", 235.54, 218.0],
  ["M9", 265.54, 42.0], ["M9", 265.54, 46.0], ["M9", 265.54, 50.0], ["M9", 265.54, 54.0], ["M9", 265.54, 58.0],
  ["M9", 265.54, 82.0], ["M9", 265.54, 86.0], ["M9", 265.54, 90.0], ["M9", 265.54, 94.0], ["M9", 265.54, 98.0],
  ["M9", 265.54, 122.0], ["M9", 265.54, 126.0], ["M9", 265.54, 130.0], ["M9", 265.54, 134.0], ["M9", 265.54, 138.0],
  ["M9", 265.54, 162.0], ["M9", 265.54, 166.0], ["M9", 265.54, 170.0], ["M9", 265.54, 174.0], ["M9", 265.54, 178.0],
  ["M9", 265.54, 202.0], ["M9", 265.54, 206.0], ["M9", 265.54, 210.0], ["M9", 265.54, 214.0], ["M9", 265.54, 218.0],
  ["M9", 305.54, 42.0], ["M9", 305.54, 46.0], ["M9", 305.54, 50.0], ["M9", 305.54, 54.0], ["M9", 305.54, 58.0],
  ["M9", 305.54, 82.0], ["M9", 305.54, 86.0], ["M9", 305.54, 90.0], ["M9", 305.54, 94.0], ["M9", 305.54, 98.0],
  ["M9", 305.54, 122.0], ["M9", 305.54, 126.0], ["M9", 305.54, 130.0], ["M9", 305.54, 134.0], ["M9", 305.54, 138.0],
  ["M9", 305.54, 162.0], ["M9", 305.54, 166.0], ["M9", 305.54, 170.0], ["M9", 305.54, 174.0], ["M9", 305.54, 178.0],
  ["M9", 305.54, 202.0], ["M9", 305.54, 206.0], ["M9", 305.54, 210.0], ["M9", 305.54, 214.0], ["M9", 305.54, 218.0],
  ["M9", 345.54, 42.0], ["M9", 345.54, 46.0], ["M9", 345.54, 50.0], ["M9", 345.54, 54.0], ["M9", 345.54, 58.0],
  ["M9", 345.54, 82.0], ["M9", 345.54, 86.0], ["M9", 345.54, 90.0], ["M9", 345.54, 94.0], ["M9", 345.54, 98.0],
  ["M9", 345.54, 122.0], ["M9", 345.54, 126.0], ["M9", 345.54, 130.0], ["M9", 345.54, 134.0], ["M9", 345.54, 138.0],
  ["M9", 345.54, 162.0], ["M9", 345.54, 166.0], ["M9", 345.54, 170.0], ["M9", 345.54, 174.0], ["M9", 345.54, 178.0],
  ["M9", 345.54, 202.0], ["M9", 345.54, 206.0], ["M9", 345.54, 210.0], ["M9", 345.54, 214.0], ["M9", 345.54, 218.0],
  ["M9", 385.54, 42.0], ["M9", 385.54, 46.0], ["M9", 385.54, 50.0], ["M9", 385.54, 54.0], ["M9", 385.54, 58.0],
  ["M9", 385.54, 82.0], ["M9", 385.54, 86.0], ["M9", 385.54, 90.0], ["M9", 385.54, 94.0], ["M9", 385.54, 98.0],
  ["M9", 385.54, 122.0], ["M9", 385.54, 126.0], ["M9", 385.54, 130.0], ["M9", 385.54, 134.0], ["M9", 385.54, 138.0],
  ["M9", 385.54, 162.0], ["M9", 385.54, 166.0], ["M9", 385.54, 170.0], ["M9", 385.54, 174.0], ["M9", 385.54, 178.0],
  ["M9", 385.54, 202.0], ["M9", 385.54, 206.0], ["M9", 385.54, 210.0], ["M9", 385.54, 214.0], ["M9", 385.54, 218.0],
  ["M9", 425.54, 42.0], ["M9", 425.54, 46.0], ["M9", 425.54, 50.0], ["M9", 425.54, 54.0], ["M9", 425.54, 58.0],
  ["M9", 425.54, 82.0], ["M9", 425.54, 86.0], ["M9", 425.54, 90.0], ["M9", 425.54, 94.0], ["M9", 425.54, 98.0],
  ["M9", 425.54, 122.0], ["M9", 425.54, 126.0], ["M9", 425.54, 130.0], ["M9", 425.54, 134.0], ["M9", 425.54, 138.0],
  ["M9", 425.54, 162.0], ["M9", 425.54, 166.0], ["M9", 425.54, 170.0], ["M9", 425.54, 174.0], ["M9", 425.54, 178.0],
  ["M9", 425.54, 202.0], ["M9", 425.54, 206.0], ["M9", 425.54, 210.0], ["M9", 425.54, 214.0], ["M9", 425.54, 218.0],
  ["M9", 465.54, 42.0], ["M9", 465.54, 46.0], ["M9", 465.54, 50.0], ["M9", 465.54, 54.0], ["M9", 465.54, 58.0],
  ["M9", 465.54, 82.0], ["M9", 465.54, 86.0], ["M9", 465.54, 90.0], ["M9", 465.54, 94.0], ["M9", 465.54, 98.0],
  ["M9", 465.54, 122.0], ["M9", 465.54, 126.0], ["M9", 465.54, 130.0], ["M9", 465.54, 134.0], ["M9", 465.54, 138.0],
  ["M9", 465.54, 162.0], ["M9", 465.54, 166.0], ["M9", 465.54, 170.0], ["M9", 465.54, 174.0], ["M9", 465.54, 178.0],
  ["M9", 465.54, 202.0], ["M9", 465.54, 206.0], ["M9", 465.54, 210.0], ["M9", 465.54, 214.0], ["M9", 465.54, 218.0],
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fec_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fec_top.sdc"]
vars = { SDC_MODE = "shift" }

# PORT BUDGETS OUTSIDE THE SPECIFICATION'S
# Each side of a scan pin owns half the period of its clock. In shift mode
# every port has half the 10 ns period.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the asynchronous core reset enters a two-flop synchronizer at the southwest corner"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_engine_*.scan_in"]
modes = ["func"]
reason = "scan inputs, untimed for setup in functional mode because scan_en holds every scan flop on its functional input there; the equivalence check proves that with scan_en at 0 the netlist does not read them"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.cfg_request", "u_regfile.snapshot_request"]
reason = "configuration and snapshot requests from fabric"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile_core.cfg_acknowledge", "u_regfile_core.snapshot_acknowledge", "u_regfile_core.core_alive"]
reason = "acknowledges and the core's reset state to fabric"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.cfg_enable_held", "u_regfile.cfg_passes_held", "u_regfile.corr_threshold_held", "u_regfile.uncorr_threshold_held"]
reason = "configuration held by fabric while its request crosses"

[[crossing]]
scheme = "qualified"
from = ["u_regfile_core.corrected_hold", "u_regfile_core.uncorrectable_hold", "u_regfile_core.snapshot_corr_over", "u_regfile_core.snapshot_uncorr_over"]
reason = "counter snapshots held by core while the acknowledge crosses"
