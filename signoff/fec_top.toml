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
  ["M9", 18.54, 22.0], ["M9", 18.54, 26.0], ["M9", 18.54, 30.0], ["M9", 18.54, 34.0], ["M9", 18.54, 38.0],
  ["M9", 18.54, 62.0], ["M9", 18.54, 66.0], ["M9", 18.54, 70.0], ["M9", 18.54, 74.0], ["M9", 18.54, 78.0],
  ["M9", 18.54, 102.0], ["M9", 18.54, 106.0], ["M9", 18.54, 110.0], ["M9", 18.54, 114.0], ["M9", 18.54, 118.0],
  ["M9", 18.54, 142.0], ["M9", 18.54, 146.0], ["M9", 18.54, 150.0], ["M9", 18.54, 154.0], ["M9", 18.54, 158.0],
  ["M9", 18.54, 182.0], ["M9", 18.54, 186.0], ["M9", 18.54, 190.0], ["M9", 18.54, 194.0], ["M9", 18.54, 198.0],
  ["M9", 60.54, 22.0], ["M9", 60.54, 26.0], ["M9", 60.54, 30.0], ["M9", 60.54, 34.0], ["M9", 60.54, 38.0],
  ["M9", 60.54, 62.0], ["M9", 60.54, 66.0], ["M9", 60.54, 70.0], ["M9", 60.54, 74.0], ["M9", 60.54, 78.0],
  ["M9", 60.54, 102.0], ["M9", 60.54, 106.0], ["M9", 60.54, 110.0], ["M9", 60.54, 114.0], ["M9", 60.54, 118.0],
  ["M9", 60.54, 142.0], ["M9", 60.54, 146.0], ["M9", 60.54, 150.0], ["M9", 60.54, 154.0], ["M9", 60.54, 158.0],
  ["M9", 60.54, 182.0], ["M9", 60.54, 186.0], ["M9", 60.54, 190.0], ["M9", 60.54, 194.0], ["M9", 60.54, 198.0],
  ["M9", 102.54, 22.0], ["M9", 102.54, 26.0], ["M9", 102.54, 30.0], ["M9", 102.54, 34.0], ["M9", 102.54, 38.0],
  ["M9", 102.54, 62.0], ["M9", 102.54, 66.0], ["M9", 102.54, 70.0], ["M9", 102.54, 74.0], ["M9", 102.54, 78.0],
  ["M9", 102.54, 102.0], ["M9", 102.54, 106.0], ["M9", 102.54, 110.0], ["M9", 102.54, 114.0], ["M9", 102.54, 118.0],
  ["M9", 102.54, 142.0], ["M9", 102.54, 146.0], ["M9", 102.54, 150.0], ["M9", 102.54, 154.0], ["M9", 102.54, 158.0],
  ["M9", 102.54, 182.0], ["M9", 102.54, 186.0], ["M9", 102.54, 190.0], ["M9", 102.54, 194.0], ["M9", 102.54, 198.0],
  ["M9", 138.54, 22.0], ["M9", 138.54, 26.0], ["M9", 138.54, 30.0], ["M9", 138.54, 34.0], ["M9", 138.54, 38.0],
  ["M9", 138.54, 62.0], ["M9", 138.54, 66.0], ["M9", 138.54, 70.0], ["M9", 138.54, 74.0], ["M9", 138.54, 78.0],
  ["M9", 138.54, 102.0], ["M9", 138.54, 106.0], ["M9", 138.54, 110.0], ["M9", 138.54, 114.0], ["M9", 138.54, 118.0],
  ["M9", 138.54, 142.0], ["M9", 138.54, 146.0], ["M9", 138.54, 150.0], ["M9", 138.54, 154.0], ["M9", 138.54, 158.0],
  ["M9", 138.54, 182.0], ["M9", 138.54, 186.0], ["M9", 138.54, 190.0], ["M9", 138.54, 194.0], ["M9", 138.54, 198.0],
  ["M9", 180.54, 22.0], ["M9", 180.54, 26.0], ["M9", 180.54, 30.0], ["M9", 180.54, 34.0], ["M9", 180.54, 38.0],
  ["M9", 180.54, 62.0], ["M9", 180.54, 66.0], ["M9", 180.54, 70.0], ["M9", 180.54, 74.0], ["M9", 180.54, 78.0],
  ["M9", 180.54, 102.0], ["M9", 180.54, 106.0], ["M9", 180.54, 110.0], ["M9", 180.54, 114.0], ["M9", 180.54, 118.0],
  ["M9", 180.54, 142.0], ["M9", 180.54, 146.0], ["M9", 180.54, 150.0], ["M9", 180.54, 154.0], ["M9", 180.54, 158.0],
  ["M9", 180.54, 182.0], ["M9", 180.54, 186.0], ["M9", 180.54, 190.0], ["M9", 180.54, 194.0], ["M9", 180.54, 198.0],
  ["M9", 222.54, 22.0], ["M9", 222.54, 26.0], ["M9", 222.54, 30.0], ["M9", 222.54, 34.0], ["M9", 222.54, 38.0],
  ["M9", 222.54, 62.0], ["M9", 222.54, 66.0], ["M9", 222.54, 70.0], ["M9", 222.54, 74.0], ["M9", 222.54, 78.0],
  ["M9", 222.54, 102.0], ["M9", 222.54, 106.0], ["M9", 222.54, 110.0], ["M9", 222.54, 114.0], ["M9", 222.54, 118.0],
  ["M9", 222.54, 142.0], ["M9", 222.54, 146.0], ["M9", 222.54, 150.0], ["M9", 222.54, 154.0], ["M9", 222.54, 158.0],
  ["M9", 222.54, 182.0], ["M9", 222.54, 186.0], ["M9", 222.54, 190.0], ["M9", 222.54, 194.0], ["M9", 222.54, 198.0],
  ["M9", 258.54, 22.0], ["M9", 258.54, 26.0], ["M9", 258.54, 30.0], ["M9", 258.54, 34.0], ["M9", 258.54, 38.0],
  ["M9", 258.54, 62.0], ["M9", 258.54, 66.0], ["M9", 258.54, 70.0], ["M9", 258.54, 74.0], ["M9", 258.54, 78.0],
  ["M9", 258.54, 102.0], ["M9", 258.54, 106.0], ["M9", 258.54, 110.0], ["M9", 258.54, 114.0], ["M9", 258.54, 118.0],
  ["M9", 258.54, 142.0], ["M9", 258.54, 146.0], ["M9", 258.54, 150.0], ["M9", 258.54, 154.0], ["M9", 258.54, 158.0],
  ["M9", 258.54, 182.0], ["M9", 258.54, 186.0], ["M9", 258.54, 190.0], ["M9", 258.54, 194.0], ["M9", 258.54, 198.0],
  ["M9", 300.54, 22.0], ["M9", 300.54, 26.0], ["M9", 300.54, 30.0], ["M9", 300.54, 34.0], ["M9", 300.54, 38.0],
  ["M9", 300.54, 62.0], ["M9", 300.54, 66.0], ["M9", 300.54, 70.0], ["M9", 300.54, 74.0], ["M9", 300.54, 78.0],
  ["M9", 300.54, 102.0], ["M9", 300.54, 106.0], ["M9", 300.54, 110.0], ["M9", 300.54, 114.0], ["M9", 300.54, 118.0],
  ["M9", 300.54, 142.0], ["M9", 300.54, 146.0], ["M9", 300.54, 150.0], ["M9", 300.54, 154.0], ["M9", 300.54, 158.0],
  ["M9", 300.54, 182.0], ["M9", 300.54, 186.0], ["M9", 300.54, 190.0], ["M9", 300.54, 194.0], ["M9", 300.54, 198.0],
  ["M9", 342.54, 22.0], ["M9", 342.54, 26.0], ["M9", 342.54, 30.0], ["M9", 342.54, 34.0], ["M9", 342.54, 38.0],
  ["M9", 342.54, 62.0], ["M9", 342.54, 66.0], ["M9", 342.54, 70.0], ["M9", 342.54, 74.0], ["M9", 342.54, 78.0],
  ["M9", 342.54, 102.0], ["M9", 342.54, 106.0], ["M9", 342.54, 110.0], ["M9", 342.54, 114.0], ["M9", 342.54, 118.0],
  ["M9", 342.54, 142.0], ["M9", 342.54, 146.0], ["M9", 342.54, 150.0], ["M9", 342.54, 154.0], ["M9", 342.54, 158.0],
  ["M9", 342.54, 182.0], ["M9", 342.54, 186.0], ["M9", 342.54, 190.0], ["M9", 342.54, 194.0], ["M9", 342.54, 198.0],
  ["M9", 378.54, 22.0], ["M9", 378.54, 26.0], ["M9", 378.54, 30.0], ["M9", 378.54, 34.0], ["M9", 378.54, 38.0],
  ["M9", 378.54, 62.0], ["M9", 378.54, 66.0], ["M9", 378.54, 70.0], ["M9", 378.54, 74.0], ["M9", 378.54, 78.0],
  ["M9", 378.54, 102.0], ["M9", 378.54, 106.0], ["M9", 378.54, 110.0], ["M9", 378.54, 114.0], ["M9", 378.54, 118.0],
  ["M9", 378.54, 142.0], ["M9", 378.54, 146.0], ["M9", 378.54, 150.0], ["M9", 378.54, 154.0], ["M9", 378.54, 158.0],
  ["M9", 378.54, 182.0], ["M9", 378.54, 186.0], ["M9", 378.54, 190.0], ["M9", 378.54, 194.0], ["M9", 378.54, 198.0],
  ["M9", 420.54, 22.0], ["M9", 420.54, 26.0], ["M9", 420.54, 30.0], ["M9", 420.54, 34.0], ["M9", 420.54, 38.0],
  ["M9", 420.54, 62.0], ["M9", 420.54, 66.0], ["M9", 420.54, 70.0], ["M9", 420.54, 74.0], ["M9", 420.54, 78.0],
  ["M9", 420.54, 102.0], ["M9", 420.54, 106.0], ["M9", 420.54, 110.0], ["M9", 420.54, 114.0], ["M9", 420.54, 118.0],
  ["M9", 420.54, 142.0], ["M9", 420.54, 146.0], ["M9", 420.54, 150.0], ["M9", 420.54, 154.0], ["M9", 420.54, 158.0],
  ["M9", 420.54, 182.0], ["M9", 420.54, 186.0], ["M9", 420.54, 190.0], ["M9", 420.54, 194.0], ["M9", 420.54, 198.0],
  ["M9", 462.54, 22.0], ["M9", 462.54, 26.0], ["M9", 462.54, 30.0], ["M9", 462.54, 34.0], ["M9", 462.54, 38.0],
  ["M9", 462.54, 62.0], ["M9", 462.54, 66.0], ["M9", 462.54, 70.0], ["M9", 462.54, 74.0], ["M9", 462.54, 78.0],
  ["M9", 462.54, 102.0], ["M9", 462.54, 106.0], ["M9", 462.54, 110.0], ["M9", 462.54, 114.0], ["M9", 462.54, 118.0],
  ["M9", 462.54, 142.0], ["M9", 462.54, 146.0], ["M9", 462.54, 150.0], ["M9", 462.54, 154.0], ["M9", 462.54, 158.0],
  ["M9", 462.54, 182.0], ["M9", 462.54, 186.0], ["M9", 462.54, 190.0], ["M9", 462.54, 194.0], ["M9", 462.54, 198.0],
]
sources.VSS = [
  ["M9", 33.54, 42.0], ["M9", 33.54, 46.0], ["M9", 33.54, 50.0], ["M9", 33.54, 54.0], ["M9", 33.54, 58.0],
  ["M9", 33.54, 82.0], ["M9", 33.54, 86.0], ["M9", 33.54, 90.0], ["M9", 33.54, 94.0], ["M9", 33.54, 98.0],
  ["M9", 33.54, 122.0], ["M9", 33.54, 126.0], ["M9", 33.54, 130.0], ["M9", 33.54, 134.0], ["M9", 33.54, 138.0],
  ["M9", 33.54, 162.0], ["M9", 33.54, 166.0], ["M9", 33.54, 170.0], ["M9", 33.54, 174.0], ["M9", 33.54, 178.0],
  ["M9", 33.54, 202.0], ["M9", 33.54, 206.0], ["M9", 33.54, 210.0], ["M9", 33.54, 214.0], ["M9", 33.54, 218.0],
  ["M9", 69.54, 42.0], ["M9", 69.54, 46.0], ["M9", 69.54, 50.0], ["M9", 69.54, 54.0], ["M9", 69.54, 58.0],
  ["M9", 69.54, 82.0], ["M9", 69.54, 86.0], ["M9", 69.54, 90.0], ["M9", 69.54, 94.0], ["M9", 69.54, 98.0],
  ["M9", 69.54, 122.0], ["M9", 69.54, 126.0], ["M9", 69.54, 130.0], ["M9", 69.54, 134.0], ["M9", 69.54, 138.0],
  ["M9", 69.54, 162.0], ["M9", 69.54, 166.0], ["M9", 69.54, 170.0], ["M9", 69.54, 174.0], ["M9", 69.54, 178.0],
  ["M9", 69.54, 202.0], ["M9", 69.54, 206.0], ["M9", 69.54, 210.0], ["M9", 69.54, 214.0], ["M9", 69.54, 218.0],
  ["M9", 111.54, 42.0], ["M9", 111.54, 46.0], ["M9", 111.54, 50.0], ["M9", 111.54, 54.0], ["M9", 111.54, 58.0],
  ["M9", 111.54, 82.0], ["M9", 111.54, 86.0], ["M9", 111.54, 90.0], ["M9", 111.54, 94.0], ["M9", 111.54, 98.0],
  ["M9", 111.54, 122.0], ["M9", 111.54, 126.0], ["M9", 111.54, 130.0], ["M9", 111.54, 134.0], ["M9", 111.54, 138.0],
  ["M9", 111.54, 162.0], ["M9", 111.54, 166.0], ["M9", 111.54, 170.0], ["M9", 111.54, 174.0], ["M9", 111.54, 178.0],
  ["M9", 111.54, 202.0], ["M9", 111.54, 206.0], ["M9", 111.54, 210.0], ["M9", 111.54, 214.0], ["M9", 111.54, 218.0],
  ["M9", 153.54, 42.0], ["M9", 153.54, 46.0], ["M9", 153.54, 50.0], ["M9", 153.54, 54.0], ["M9", 153.54, 58.0],
  ["M9", 153.54, 82.0], ["M9", 153.54, 86.0], ["M9", 153.54, 90.0], ["M9", 153.54, 94.0], ["M9", 153.54, 98.0],
  ["M9", 153.54, 122.0], ["M9", 153.54, 126.0], ["M9", 153.54, 130.0], ["M9", 153.54, 134.0], ["M9", 153.54, 138.0],
  ["M9", 153.54, 162.0], ["M9", 153.54, 166.0], ["M9", 153.54, 170.0], ["M9", 153.54, 174.0], ["M9", 153.54, 178.0],
  ["M9", 153.54, 202.0], ["M9", 153.54, 206.0], ["M9", 153.54, 210.0], ["M9", 153.54, 214.0], ["M9", 153.54, 218.0],
  ["M9", 189.54, 42.0], ["M9", 189.54, 46.0], ["M9", 189.54, 50.0], ["M9", 189.54, 54.0], ["M9", 189.54, 58.0],
  ["M9", 189.54, 82.0], ["M9", 189.54, 86.0], ["M9", 189.54, 90.0], ["M9", 189.54, 94.0], ["M9", 189.54, 98.0],
  ["M9", 189.54, 122.0], ["M9", 189.54, 126.0], ["M9", 189.54, 130.0], ["M9", 189.54, 134.0], ["M9", 189.54, 138.0],
  ["M9", 189.54, 162.0], ["M9", 189.54, 166.0], ["M9", 189.54, 170.0], ["M9", 189.54, 174.0], ["M9", 189.54, 178.0],
  ["M9", 189.54, 202.0], ["M9", 189.54, 206.0], ["M9", 189.54, 210.0], ["M9", 189.54, 214.0], ["M9", 189.54, 218.0],
  ["M9", 231.54, 42.0], ["M9", 231.54, 46.0], ["M9", 231.54, 50.0], ["M9", 231.54, 54.0], ["M9", 231.54, 58.0],
  ["M9", 231.54, 82.0], ["M9", 231.54, 86.0], ["M9", 231.54, 90.0], ["M9", 231.54, 94.0], ["M9", 231.54, 98.0],
  ["M9", 231.54, 122.0], ["M9", 231.54, 126.0], ["M9", 231.54, 130.0], ["M9", 231.54, 134.0], ["M9", 231.54, 138.0],
  ["M9", 231.54, 162.0], ["M9", 231.54, 166.0], ["M9", 231.54, 170.0], ["M9", 231.54, 174.0], ["M9", 231.54, 178.0],
  ["M9", 231.54, 202.0], ["M9", 231.54, 206.0], ["M9", 231.54, 210.0], ["M9", 231.54, 214.0], ["M9", 231.54, 218.0],
  ["M9", 267.54, 42.0], ["M9", 267.54, 46.0], ["M9", 267.54, 50.0], ["M9", 267.54, 54.0], ["M9", 267.54, 58.0],
  ["M9", 267.54, 82.0], ["M9", 267.54, 86.0], ["M9", 267.54, 90.0], ["M9", 267.54, 94.0], ["M9", 267.54, 98.0],
  ["M9", 267.54, 122.0], ["M9", 267.54, 126.0], ["M9", 267.54, 130.0], ["M9", 267.54, 134.0], ["M9", 267.54, 138.0],
  ["M9", 267.54, 162.0], ["M9", 267.54, 166.0], ["M9", 267.54, 170.0], ["M9", 267.54, 174.0], ["M9", 267.54, 178.0],
  ["M9", 267.54, 202.0], ["M9", 267.54, 206.0], ["M9", 267.54, 210.0], ["M9", 267.54, 214.0], ["M9", 267.54, 218.0],
  ["M9", 309.54, 42.0], ["M9", 309.54, 46.0], ["M9", 309.54, 50.0], ["M9", 309.54, 54.0], ["M9", 309.54, 58.0],
  ["M9", 309.54, 82.0], ["M9", 309.54, 86.0], ["M9", 309.54, 90.0], ["M9", 309.54, 94.0], ["M9", 309.54, 98.0],
  ["M9", 309.54, 122.0], ["M9", 309.54, 126.0], ["M9", 309.54, 130.0], ["M9", 309.54, 134.0], ["M9", 309.54, 138.0],
  ["M9", 309.54, 162.0], ["M9", 309.54, 166.0], ["M9", 309.54, 170.0], ["M9", 309.54, 174.0], ["M9", 309.54, 178.0],
  ["M9", 309.54, 202.0], ["M9", 309.54, 206.0], ["M9", 309.54, 210.0], ["M9", 309.54, 214.0], ["M9", 309.54, 218.0],
  ["M9", 351.54, 42.0], ["M9", 351.54, 46.0], ["M9", 351.54, 50.0], ["M9", 351.54, 54.0], ["M9", 351.54, 58.0],
  ["M9", 351.54, 82.0], ["M9", 351.54, 86.0], ["M9", 351.54, 90.0], ["M9", 351.54, 94.0], ["M9", 351.54, 98.0],
  ["M9", 351.54, 122.0], ["M9", 351.54, 126.0], ["M9", 351.54, 130.0], ["M9", 351.54, 134.0], ["M9", 351.54, 138.0],
  ["M9", 351.54, 162.0], ["M9", 351.54, 166.0], ["M9", 351.54, 170.0], ["M9", 351.54, 174.0], ["M9", 351.54, 178.0],
  ["M9", 351.54, 202.0], ["M9", 351.54, 206.0], ["M9", 351.54, 210.0], ["M9", 351.54, 214.0], ["M9", 351.54, 218.0],
  ["M9", 387.54, 42.0], ["M9", 387.54, 46.0], ["M9", 387.54, 50.0], ["M9", 387.54, 54.0], ["M9", 387.54, 58.0],
  ["M9", 387.54, 82.0], ["M9", 387.54, 86.0], ["M9", 387.54, 90.0], ["M9", 387.54, 94.0], ["M9", 387.54, 98.0],
  ["M9", 387.54, 122.0], ["M9", 387.54, 126.0], ["M9", 387.54, 130.0], ["M9", 387.54, 134.0], ["M9", 387.54, 138.0],
  ["M9", 387.54, 162.0], ["M9", 387.54, 166.0], ["M9", 387.54, 170.0], ["M9", 387.54, 174.0], ["M9", 387.54, 178.0],
  ["M9", 387.54, 202.0], ["M9", 387.54, 206.0], ["M9", 387.54, 210.0], ["M9", 387.54, 214.0], ["M9", 387.54, 218.0],
  ["M9", 429.54, 42.0], ["M9", 429.54, 46.0], ["M9", 429.54, 50.0], ["M9", 429.54, 54.0], ["M9", 429.54, 58.0],
  ["M9", 429.54, 82.0], ["M9", 429.54, 86.0], ["M9", 429.54, 90.0], ["M9", 429.54, 94.0], ["M9", 429.54, 98.0],
  ["M9", 429.54, 122.0], ["M9", 429.54, 126.0], ["M9", 429.54, 130.0], ["M9", 429.54, 134.0], ["M9", 429.54, 138.0],
  ["M9", 429.54, 162.0], ["M9", 429.54, 166.0], ["M9", 429.54, 170.0], ["M9", 429.54, 174.0], ["M9", 429.54, 178.0],
  ["M9", 429.54, 202.0], ["M9", 429.54, 206.0], ["M9", 429.54, 210.0], ["M9", 429.54, 214.0], ["M9", 429.54, 218.0],
  ["M9", 471.54, 42.0], ["M9", 471.54, 46.0], ["M9", 471.54, 50.0], ["M9", 471.54, 54.0], ["M9", 471.54, 58.0],
  ["M9", 471.54, 82.0], ["M9", 471.54, 86.0], ["M9", 471.54, 90.0], ["M9", 471.54, 94.0], ["M9", 471.54, 98.0],
  ["M9", 471.54, 122.0], ["M9", 471.54, 126.0], ["M9", 471.54, 130.0], ["M9", 471.54, 134.0], ["M9", 471.54, 138.0],
  ["M9", 471.54, 162.0], ["M9", 471.54, 166.0], ["M9", 471.54, 170.0], ["M9", 471.54, 174.0], ["M9", 471.54, 178.0],
  ["M9", 471.54, 202.0], ["M9", 471.54, 206.0], ["M9", 471.54, 210.0], ["M9", 471.54, 214.0], ["M9", 471.54, 218.0],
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
reason = "counter snapshots, changed only by a snapshot's copy, which the fabric waits for, and by the clear after a core reset, while the fabric refuses counter reads"
