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

# POWER
# Bump pads of 16 um stand on a 40 um grid for each rail, each centred on an
# M9 strap of its rail, with the VSS grid 10 um east and 20 um north of the
# VDD grid. The straps are 1.6 um wide and 20 um apart for each rail, so no
# pad touches a strap of the other rail. Each pad feeds its strap at five
# points over its 16 um. The positions are laid on the top's mesh by the
# specification's rule of at most 40 um between bumps of one rail, until the
# package gives its bump map.
[power]
sources.VDD = [
  ["M9", 20.54, 22.0], ["M9", 20.54, 26.0], ["M9", 20.54, 30.0], ["M9", 20.54, 34.0], ["M9", 20.54, 38.0],
  ["M9", 60.54, 22.0], ["M9", 60.54, 26.0], ["M9", 60.54, 30.0], ["M9", 60.54, 34.0], ["M9", 60.54, 38.0],
  ["M9", 100.54, 22.0], ["M9", 100.54, 26.0], ["M9", 100.54, 30.0], ["M9", 100.54, 34.0], ["M9", 100.54, 38.0],
  ["M9", 140.54, 22.0], ["M9", 140.54, 26.0], ["M9", 140.54, 30.0], ["M9", 140.54, 34.0], ["M9", 140.54, 38.0],
  ["M9", 180.54, 22.0], ["M9", 180.54, 26.0], ["M9", 180.54, 30.0], ["M9", 180.54, 34.0], ["M9", 180.54, 38.0],
  ["M9", 220.54, 22.0], ["M9", 220.54, 26.0], ["M9", 220.54, 30.0], ["M9", 220.54, 34.0], ["M9", 220.54, 38.0],
  ["M9", 260.54, 22.0], ["M9", 260.54, 26.0], ["M9", 260.54, 30.0], ["M9", 260.54, 34.0], ["M9", 260.54, 38.0],
  ["M9", 300.54, 22.0], ["M9", 300.54, 26.0], ["M9", 300.54, 30.0], ["M9", 300.54, 34.0], ["M9", 300.54, 38.0],
  ["M9", 340.54, 22.0], ["M9", 340.54, 26.0], ["M9", 340.54, 30.0], ["M9", 340.54, 34.0], ["M9", 340.54, 38.0],
  ["M9", 380.54, 22.0], ["M9", 380.54, 26.0], ["M9", 380.54, 30.0], ["M9", 380.54, 34.0], ["M9", 380.54, 38.0],
  ["M9", 420.54, 22.0], ["M9", 420.54, 26.0], ["M9", 420.54, 30.0], ["M9", 420.54, 34.0], ["M9", 420.54, 38.0],
  ["M9", 460.54, 22.0], ["M9", 460.54, 26.0], ["M9", 460.54, 30.0], ["M9", 460.54, 34.0], ["M9", 460.54, 38.0],
  ["M9", 20.54, 62.0], ["M9", 20.54, 66.0], ["M9", 20.54, 70.0], ["M9", 20.54, 74.0], ["M9", 20.54, 78.0],
  ["M9", 60.54, 62.0], ["M9", 60.54, 66.0], ["M9", 60.54, 70.0], ["M9", 60.54, 74.0], ["M9", 60.54, 78.0],
  ["M9", 100.54, 62.0], ["M9", 100.54, 66.0], ["M9", 100.54, 70.0], ["M9", 100.54, 74.0], ["M9", 100.54, 78.0],
  ["M9", 140.54, 62.0], ["M9", 140.54, 66.0], ["M9", 140.54, 70.0], ["M9", 140.54, 74.0], ["M9", 140.54, 78.0],
  ["M9", 180.54, 62.0], ["M9", 180.54, 66.0], ["M9", 180.54, 70.0], ["M9", 180.54, 74.0], ["M9", 180.54, 78.0],
  ["M9", 220.54, 62.0], ["M9", 220.54, 66.0], ["M9", 220.54, 70.0], ["M9", 220.54, 74.0], ["M9", 220.54, 78.0],
  ["M9", 260.54, 62.0], ["M9", 260.54, 66.0], ["M9", 260.54, 70.0], ["M9", 260.54, 74.0], ["M9", 260.54, 78.0],
  ["M9", 300.54, 62.0], ["M9", 300.54, 66.0], ["M9", 300.54, 70.0], ["M9", 300.54, 74.0], ["M9", 300.54, 78.0],
  ["M9", 340.54, 62.0], ["M9", 340.54, 66.0], ["M9", 340.54, 70.0], ["M9", 340.54, 74.0], ["M9", 340.54, 78.0],
  ["M9", 380.54, 62.0], ["M9", 380.54, 66.0], ["M9", 380.54, 70.0], ["M9", 380.54, 74.0], ["M9", 380.54, 78.0],
  ["M9", 420.54, 62.0], ["M9", 420.54, 66.0], ["M9", 420.54, 70.0], ["M9", 420.54, 74.0], ["M9", 420.54, 78.0],
  ["M9", 460.54, 62.0], ["M9", 460.54, 66.0], ["M9", 460.54, 70.0], ["M9", 460.54, 74.0], ["M9", 460.54, 78.0],
  ["M9", 20.54, 102.0], ["M9", 20.54, 106.0], ["M9", 20.54, 110.0], ["M9", 20.54, 114.0], ["M9", 20.54, 118.0],
  ["M9", 60.54, 102.0], ["M9", 60.54, 106.0], ["M9", 60.54, 110.0], ["M9", 60.54, 114.0], ["M9", 60.54, 118.0],
  ["M9", 100.54, 102.0], ["M9", 100.54, 106.0], ["M9", 100.54, 110.0], ["M9", 100.54, 114.0], ["M9", 100.54, 118.0],
  ["M9", 140.54, 102.0], ["M9", 140.54, 106.0], ["M9", 140.54, 110.0], ["M9", 140.54, 114.0], ["M9", 140.54, 118.0],
  ["M9", 180.54, 102.0], ["M9", 180.54, 106.0], ["M9", 180.54, 110.0], ["M9", 180.54, 114.0], ["M9", 180.54, 118.0],
  ["M9", 220.54, 102.0], ["M9", 220.54, 106.0], ["M9", 220.54, 110.0], ["M9", 220.54, 114.0], ["M9", 220.54, 118.0],
  ["M9", 260.54, 102.0], ["M9", 260.54, 106.0], ["M9", 260.54, 110.0], ["M9", 260.54, 114.0], ["M9", 260.54, 118.0],
  ["M9", 300.54, 102.0], ["M9", 300.54, 106.0], ["M9", 300.54, 110.0], ["M9", 300.54, 114.0], ["M9", 300.54, 118.0],
  ["M9", 340.54, 102.0], ["M9", 340.54, 106.0], ["M9", 340.54, 110.0], ["M9", 340.54, 114.0], ["M9", 340.54, 118.0],
  ["M9", 380.54, 102.0], ["M9", 380.54, 106.0], ["M9", 380.54, 110.0], ["M9", 380.54, 114.0], ["M9", 380.54, 118.0],
  ["M9", 420.54, 102.0], ["M9", 420.54, 106.0], ["M9", 420.54, 110.0], ["M9", 420.54, 114.0], ["M9", 420.54, 118.0],
  ["M9", 460.54, 102.0], ["M9", 460.54, 106.0], ["M9", 460.54, 110.0], ["M9", 460.54, 114.0], ["M9", 460.54, 118.0],
  ["M9", 20.54, 142.0], ["M9", 20.54, 146.0], ["M9", 20.54, 150.0], ["M9", 20.54, 154.0], ["M9", 20.54, 158.0],
  ["M9", 60.54, 142.0], ["M9", 60.54, 146.0], ["M9", 60.54, 150.0], ["M9", 60.54, 154.0], ["M9", 60.54, 158.0],
  ["M9", 100.54, 142.0], ["M9", 100.54, 146.0], ["M9", 100.54, 150.0], ["M9", 100.54, 154.0], ["M9", 100.54, 158.0],
  ["M9", 140.54, 142.0], ["M9", 140.54, 146.0], ["M9", 140.54, 150.0], ["M9", 140.54, 154.0], ["M9", 140.54, 158.0],
  ["M9", 180.54, 142.0], ["M9", 180.54, 146.0], ["M9", 180.54, 150.0], ["M9", 180.54, 154.0], ["M9", 180.54, 158.0],
  ["M9", 220.54, 142.0], ["M9", 220.54, 146.0], ["M9", 220.54, 150.0], ["M9", 220.54, 154.0], ["M9", 220.54, 158.0],
  ["M9", 260.54, 142.0], ["M9", 260.54, 146.0], ["M9", 260.54, 150.0], ["M9", 260.54, 154.0], ["M9", 260.54, 158.0],
  ["M9", 300.54, 142.0], ["M9", 300.54, 146.0], ["M9", 300.54, 150.0], ["M9", 300.54, 154.0], ["M9", 300.54, 158.0],
  ["M9", 340.54, 142.0], ["M9", 340.54, 146.0], ["M9", 340.54, 150.0], ["M9", 340.54, 154.0], ["M9", 340.54, 158.0],
  ["M9", 380.54, 142.0], ["M9", 380.54, 146.0], ["M9", 380.54, 150.0], ["M9", 380.54, 154.0], ["M9", 380.54, 158.0],
  ["M9", 420.54, 142.0], ["M9", 420.54, 146.0], ["M9", 420.54, 150.0], ["M9", 420.54, 154.0], ["M9", 420.54, 158.0],
  ["M9", 460.54, 142.0], ["M9", 460.54, 146.0], ["M9", 460.54, 150.0], ["M9", 460.54, 154.0], ["M9", 460.54, 158.0],
  ["M9", 20.54, 182.0], ["M9", 20.54, 186.0], ["M9", 20.54, 190.0], ["M9", 20.54, 194.0], ["M9", 20.54, 198.0],
  ["M9", 60.54, 182.0], ["M9", 60.54, 186.0], ["M9", 60.54, 190.0], ["M9", 60.54, 194.0], ["M9", 60.54, 198.0],
  ["M9", 100.54, 182.0], ["M9", 100.54, 186.0], ["M9", 100.54, 190.0], ["M9", 100.54, 194.0], ["M9", 100.54, 198.0],
  ["M9", 140.54, 182.0], ["M9", 140.54, 186.0], ["M9", 140.54, 190.0], ["M9", 140.54, 194.0], ["M9", 140.54, 198.0],
  ["M9", 180.54, 182.0], ["M9", 180.54, 186.0], ["M9", 180.54, 190.0], ["M9", 180.54, 194.0], ["M9", 180.54, 198.0],
  ["M9", 220.54, 182.0], ["M9", 220.54, 186.0], ["M9", 220.54, 190.0], ["M9", 220.54, 194.0], ["M9", 220.54, 198.0],
  ["M9", 260.54, 182.0], ["M9", 260.54, 186.0], ["M9", 260.54, 190.0], ["M9", 260.54, 194.0], ["M9", 260.54, 198.0],
  ["M9", 300.54, 182.0], ["M9", 300.54, 186.0], ["M9", 300.54, 190.0], ["M9", 300.54, 194.0], ["M9", 300.54, 198.0],
  ["M9", 340.54, 182.0], ["M9", 340.54, 186.0], ["M9", 340.54, 190.0], ["M9", 340.54, 194.0], ["M9", 340.54, 198.0],
  ["M9", 380.54, 182.0], ["M9", 380.54, 186.0], ["M9", 380.54, 190.0], ["M9", 380.54, 194.0], ["M9", 380.54, 198.0],
  ["M9", 420.54, 182.0], ["M9", 420.54, 186.0], ["M9", 420.54, 190.0], ["M9", 420.54, 194.0], ["M9", 420.54, 198.0],
  ["M9", 460.54, 182.0], ["M9", 460.54, 186.0], ["M9", 460.54, 190.0], ["M9", 460.54, 194.0], ["M9", 460.54, 198.0],
  ["M9", 20.54, 222.0], ["M9", 20.54, 226.0], ["M9", 20.54, 230.0], ["M9", 20.54, 234.0], ["M9", 20.54, 238.0],
  ["M9", 60.54, 222.0], ["M9", 60.54, 226.0], ["M9", 60.54, 230.0], ["M9", 60.54, 234.0], ["M9", 60.54, 238.0],
  ["M9", 100.54, 222.0], ["M9", 100.54, 226.0], ["M9", 100.54, 230.0], ["M9", 100.54, 234.0], ["M9", 100.54, 238.0],
  ["M9", 140.54, 222.0], ["M9", 140.54, 226.0], ["M9", 140.54, 230.0], ["M9", 140.54, 234.0], ["M9", 140.54, 238.0],
  ["M9", 180.54, 222.0], ["M9", 180.54, 226.0], ["M9", 180.54, 230.0], ["M9", 180.54, 234.0], ["M9", 180.54, 238.0],
  ["M9", 220.54, 222.0], ["M9", 220.54, 226.0], ["M9", 220.54, 230.0], ["M9", 220.54, 234.0], ["M9", 220.54, 238.0],
  ["M9", 260.54, 222.0], ["M9", 260.54, 226.0], ["M9", 260.54, 230.0], ["M9", 260.54, 234.0], ["M9", 260.54, 238.0],
  ["M9", 300.54, 222.0], ["M9", 300.54, 226.0], ["M9", 300.54, 230.0], ["M9", 300.54, 234.0], ["M9", 300.54, 238.0],
  ["M9", 340.54, 222.0], ["M9", 340.54, 226.0], ["M9", 340.54, 230.0], ["M9", 340.54, 234.0], ["M9", 340.54, 238.0],
  ["M9", 380.54, 222.0], ["M9", 380.54, 226.0], ["M9", 380.54, 230.0], ["M9", 380.54, 234.0], ["M9", 380.54, 238.0],
  ["M9", 420.54, 222.0], ["M9", 420.54, 226.0], ["M9", 420.54, 230.0], ["M9", 420.54, 234.0], ["M9", 420.54, 238.0],
  ["M9", 460.54, 222.0], ["M9", 460.54, 226.0], ["M9", 460.54, 230.0], ["M9", 460.54, 234.0], ["M9", 460.54, 238.0],
]
sources.VSS = [
  ["M9", 30.54, 42.0], ["M9", 30.54, 46.0], ["M9", 30.54, 50.0], ["M9", 30.54, 54.0], ["M9", 30.54, 58.0],
  ["M9", 70.54, 42.0], ["M9", 70.54, 46.0], ["M9", 70.54, 50.0], ["M9", 70.54, 54.0], ["M9", 70.54, 58.0],
  ["M9", 110.54, 42.0], ["M9", 110.54, 46.0], ["M9", 110.54, 50.0], ["M9", 110.54, 54.0], ["M9", 110.54, 58.0],
  ["M9", 150.54, 42.0], ["M9", 150.54, 46.0], ["M9", 150.54, 50.0], ["M9", 150.54, 54.0], ["M9", 150.54, 58.0],
  ["M9", 190.54, 42.0], ["M9", 190.54, 46.0], ["M9", 190.54, 50.0], ["M9", 190.54, 54.0], ["M9", 190.54, 58.0],
  ["M9", 230.54, 42.0], ["M9", 230.54, 46.0], ["M9", 230.54, 50.0], ["M9", 230.54, 54.0], ["M9", 230.54, 58.0],
  ["M9", 270.54, 42.0], ["M9", 270.54, 46.0], ["M9", 270.54, 50.0], ["M9", 270.54, 54.0], ["M9", 270.54, 58.0],
  ["M9", 310.54, 42.0], ["M9", 310.54, 46.0], ["M9", 310.54, 50.0], ["M9", 310.54, 54.0], ["M9", 310.54, 58.0],
  ["M9", 350.54, 42.0], ["M9", 350.54, 46.0], ["M9", 350.54, 50.0], ["M9", 350.54, 54.0], ["M9", 350.54, 58.0],
  ["M9", 390.54, 42.0], ["M9", 390.54, 46.0], ["M9", 390.54, 50.0], ["M9", 390.54, 54.0], ["M9", 390.54, 58.0],
  ["M9", 430.54, 42.0], ["M9", 430.54, 46.0], ["M9", 430.54, 50.0], ["M9", 430.54, 54.0], ["M9", 430.54, 58.0],
  ["M9", 470.54, 42.0], ["M9", 470.54, 46.0], ["M9", 470.54, 50.0], ["M9", 470.54, 54.0], ["M9", 470.54, 58.0],
  ["M9", 30.54, 82.0], ["M9", 30.54, 86.0], ["M9", 30.54, 90.0], ["M9", 30.54, 94.0], ["M9", 30.54, 98.0],
  ["M9", 70.54, 82.0], ["M9", 70.54, 86.0], ["M9", 70.54, 90.0], ["M9", 70.54, 94.0], ["M9", 70.54, 98.0],
  ["M9", 110.54, 82.0], ["M9", 110.54, 86.0], ["M9", 110.54, 90.0], ["M9", 110.54, 94.0], ["M9", 110.54, 98.0],
  ["M9", 150.54, 82.0], ["M9", 150.54, 86.0], ["M9", 150.54, 90.0], ["M9", 150.54, 94.0], ["M9", 150.54, 98.0],
  ["M9", 190.54, 82.0], ["M9", 190.54, 86.0], ["M9", 190.54, 90.0], ["M9", 190.54, 94.0], ["M9", 190.54, 98.0],
  ["M9", 230.54, 82.0], ["M9", 230.54, 86.0], ["M9", 230.54, 90.0], ["M9", 230.54, 94.0], ["M9", 230.54, 98.0],
  ["M9", 270.54, 82.0], ["M9", 270.54, 86.0], ["M9", 270.54, 90.0], ["M9", 270.54, 94.0], ["M9", 270.54, 98.0],
  ["M9", 310.54, 82.0], ["M9", 310.54, 86.0], ["M9", 310.54, 90.0], ["M9", 310.54, 94.0], ["M9", 310.54, 98.0],
  ["M9", 350.54, 82.0], ["M9", 350.54, 86.0], ["M9", 350.54, 90.0], ["M9", 350.54, 94.0], ["M9", 350.54, 98.0],
  ["M9", 390.54, 82.0], ["M9", 390.54, 86.0], ["M9", 390.54, 90.0], ["M9", 390.54, 94.0], ["M9", 390.54, 98.0],
  ["M9", 430.54, 82.0], ["M9", 430.54, 86.0], ["M9", 430.54, 90.0], ["M9", 430.54, 94.0], ["M9", 430.54, 98.0],
  ["M9", 470.54, 82.0], ["M9", 470.54, 86.0], ["M9", 470.54, 90.0], ["M9", 470.54, 94.0], ["M9", 470.54, 98.0],
  ["M9", 30.54, 122.0], ["M9", 30.54, 126.0], ["M9", 30.54, 130.0], ["M9", 30.54, 134.0], ["M9", 30.54, 138.0],
  ["M9", 70.54, 122.0], ["M9", 70.54, 126.0], ["M9", 70.54, 130.0], ["M9", 70.54, 134.0], ["M9", 70.54, 138.0],
  ["M9", 110.54, 122.0], ["M9", 110.54, 126.0], ["M9", 110.54, 130.0], ["M9", 110.54, 134.0], ["M9", 110.54, 138.0],
  ["M9", 150.54, 122.0], ["M9", 150.54, 126.0], ["M9", 150.54, 130.0], ["M9", 150.54, 134.0], ["M9", 150.54, 138.0],
  ["M9", 190.54, 122.0], ["M9", 190.54, 126.0], ["M9", 190.54, 130.0], ["M9", 190.54, 134.0], ["M9", 190.54, 138.0],
  ["M9", 230.54, 122.0], ["M9", 230.54, 126.0], ["M9", 230.54, 130.0], ["M9", 230.54, 134.0], ["M9", 230.54, 138.0],
  ["M9", 270.54, 122.0], ["M9", 270.54, 126.0], ["M9", 270.54, 130.0], ["M9", 270.54, 134.0], ["M9", 270.54, 138.0],
  ["M9", 310.54, 122.0], ["M9", 310.54, 126.0], ["M9", 310.54, 130.0], ["M9", 310.54, 134.0], ["M9", 310.54, 138.0],
  ["M9", 350.54, 122.0], ["M9", 350.54, 126.0], ["M9", 350.54, 130.0], ["M9", 350.54, 134.0], ["M9", 350.54, 138.0],
  ["M9", 390.54, 122.0], ["M9", 390.54, 126.0], ["M9", 390.54, 130.0], ["M9", 390.54, 134.0], ["M9", 390.54, 138.0],
  ["M9", 430.54, 122.0], ["M9", 430.54, 126.0], ["M9", 430.54, 130.0], ["M9", 430.54, 134.0], ["M9", 430.54, 138.0],
  ["M9", 470.54, 122.0], ["M9", 470.54, 126.0], ["M9", 470.54, 130.0], ["M9", 470.54, 134.0], ["M9", 470.54, 138.0],
  ["M9", 30.54, 162.0], ["M9", 30.54, 166.0], ["M9", 30.54, 170.0], ["M9", 30.54, 174.0], ["M9", 30.54, 178.0],
  ["M9", 70.54, 162.0], ["M9", 70.54, 166.0], ["M9", 70.54, 170.0], ["M9", 70.54, 174.0], ["M9", 70.54, 178.0],
  ["M9", 110.54, 162.0], ["M9", 110.54, 166.0], ["M9", 110.54, 170.0], ["M9", 110.54, 174.0], ["M9", 110.54, 178.0],
  ["M9", 150.54, 162.0], ["M9", 150.54, 166.0], ["M9", 150.54, 170.0], ["M9", 150.54, 174.0], ["M9", 150.54, 178.0],
  ["M9", 190.54, 162.0], ["M9", 190.54, 166.0], ["M9", 190.54, 170.0], ["M9", 190.54, 174.0], ["M9", 190.54, 178.0],
  ["M9", 230.54, 162.0], ["M9", 230.54, 166.0], ["M9", 230.54, 170.0], ["M9", 230.54, 174.0], ["M9", 230.54, 178.0],
  ["M9", 270.54, 162.0], ["M9", 270.54, 166.0], ["M9", 270.54, 170.0], ["M9", 270.54, 174.0], ["M9", 270.54, 178.0],
  ["M9", 310.54, 162.0], ["M9", 310.54, 166.0], ["M9", 310.54, 170.0], ["M9", 310.54, 174.0], ["M9", 310.54, 178.0],
  ["M9", 350.54, 162.0], ["M9", 350.54, 166.0], ["M9", 350.54, 170.0], ["M9", 350.54, 174.0], ["M9", 350.54, 178.0],
  ["M9", 390.54, 162.0], ["M9", 390.54, 166.0], ["M9", 390.54, 170.0], ["M9", 390.54, 174.0], ["M9", 390.54, 178.0],
  ["M9", 430.54, 162.0], ["M9", 430.54, 166.0], ["M9", 430.54, 170.0], ["M9", 430.54, 174.0], ["M9", 430.54, 178.0],
  ["M9", 470.54, 162.0], ["M9", 470.54, 166.0], ["M9", 470.54, 170.0], ["M9", 470.54, 174.0], ["M9", 470.54, 178.0],
  ["M9", 30.54, 202.0], ["M9", 30.54, 206.0], ["M9", 30.54, 210.0], ["M9", 30.54, 214.0], ["M9", 30.54, 218.0],
  ["M9", 70.54, 202.0], ["M9", 70.54, 206.0], ["M9", 70.54, 210.0], ["M9", 70.54, 214.0], ["M9", 70.54, 218.0],
  ["M9", 110.54, 202.0], ["M9", 110.54, 206.0], ["M9", 110.54, 210.0], ["M9", 110.54, 214.0], ["M9", 110.54, 218.0],
  ["M9", 150.54, 202.0], ["M9", 150.54, 206.0], ["M9", 150.54, 210.0], ["M9", 150.54, 214.0], ["M9", 150.54, 218.0],
  ["M9", 190.54, 202.0], ["M9", 190.54, 206.0], ["M9", 190.54, 210.0], ["M9", 190.54, 214.0], ["M9", 190.54, 218.0],
  ["M9", 230.54, 202.0], ["M9", 230.54, 206.0], ["M9", 230.54, 210.0], ["M9", 230.54, 214.0], ["M9", 230.54, 218.0],
  ["M9", 270.54, 202.0], ["M9", 270.54, 206.0], ["M9", 270.54, 210.0], ["M9", 270.54, 214.0], ["M9", 270.54, 218.0],
  ["M9", 310.54, 202.0], ["M9", 310.54, 206.0], ["M9", 310.54, 210.0], ["M9", 310.54, 214.0], ["M9", 310.54, 218.0],
  ["M9", 350.54, 202.0], ["M9", 350.54, 206.0], ["M9", 350.54, 210.0], ["M9", 350.54, 214.0], ["M9", 350.54, 218.0],
  ["M9", 390.54, 202.0], ["M9", 390.54, 206.0], ["M9", 390.54, 210.0], ["M9", 390.54, 214.0], ["M9", 390.54, 218.0],
  ["M9", 430.54, 202.0], ["M9", 430.54, 206.0], ["M9", 430.54, 210.0], ["M9", 430.54, 214.0], ["M9", 430.54, 218.0],
  ["M9", 470.54, 202.0], ["M9", 470.54, 206.0], ["M9", 470.54, 210.0], ["M9", 470.54, 214.0], ["M9", 470.54, 218.0],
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
from = ["core_rst_n"]
modes = ["shift"]
reason = "in test modes the tester drives the core reset straight past the synchronizer"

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
