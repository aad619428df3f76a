include = "signoff/svb_top.limits.toml"
design = "$build/rev2/design.json"
patience = 4

# Revision 2: the patched RTL, model and bench, and its own layout of the
# top by revision 1's stages and IR ECO, against revision 1's slices.
[vars]
build = "build"

[files]
synth = "$build/rev2/top/1_synth.v"
def = "$build/rev2/top/10_eco.def"
gds = "$build/rev2/top/10_eco.gds"

# The IR ECO adds supply straps, so every cell, every net, the clock tree
# and the pins are those of the routed top.
[frozen]
start = "$build/rev2/top/9_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M9"]

[[extra_bench]]
top = "svb_tb"
files = ["$build/rev2/tb/svb_model.sv", "$build/rev2/tb/svb_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=partial_word", "+test=long_column"]

[[macro]]
name = "svb_slice"
lef = "$build/slice/svb_slice.lef"
gds = "$build/slice/9_final.gds"
lib = { slow = "$build/slice/svb_slice_slow.lib", typical = "$build/slice/svb_slice_typical.lib", fast = "$build/slice/svb_slice_fast.lib" }
report = "$build/signoff/svb_slice/report.json"

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$build/views/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$build/views/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.v"]

# The flow's copy of the abstract keeps the supply bars 0.096 um from the
# pins (signoff/svb_top.toml).
[[macro]]
name = "fakeregfile_128x64"
lef = "$build/views/fakeregfile_128x64.lef"
lib = { typical = "$build/views/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x34"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x34.lef"
lib = { typical = "$build/views/fakeram7_256x34.lib" }
model = ["models/fakeram7_256x34.v"]

# The bumps feed the grid, 50 um apart with the rails alternating, each
# over a 16 um pad on the M9 straps of its rail.
[power]
# BUMP SOURCES BEGIN (scripts/bump_sources.py writes the lines up to the end mark)
sources.VDD = [["M9", 17.245, 9.245], ["M9", 17.245, 11.245], ["M9", 17.245, 13.245], ["M9", 17.245, 15.245], ["M9", 17.245, 17.245], ["M9", 17.245, 19.245], ["M9", 17.245, 21.245], ["M9", 17.245, 23.245], ["M9", 17.245, 25.245], ["M9", 23.495, 9.245], ["M9", 23.495, 11.245], ["M9", 23.495, 13.245], ["M9", 23.495, 15.245], ["M9", 23.495, 17.245], ["M9", 23.495, 19.245], ["M9", 23.495, 21.245], ["M9", 23.495, 23.245], ["M9", 23.495, 25.245], ["M9", 17.245, 109.245], ["M9", 17.245, 111.245], ["M9", 17.245, 113.245], ["M9", 17.245, 115.245], ["M9", 17.245, 117.245], ["M9", 17.245, 119.245], ["M9", 17.245, 121.245], ["M9", 17.245, 123.245], ["M9", 17.245, 125.245], ["M9", 23.495, 109.245], ["M9", 23.495, 111.245], ["M9", 23.495, 113.245], ["M9", 23.495, 115.245], ["M9", 23.495, 117.245], ["M9", 23.495, 119.245], ["M9", 23.495, 121.245], ["M9", 23.495, 123.245], ["M9", 23.495, 125.245], ["M9", 17.245, 209.245], ["M9", 17.245, 211.245], ["M9", 17.245, 213.245], ["M9", 17.245, 215.245], ["M9", 17.245, 217.245], ["M9", 17.245, 219.245], ["M9", 17.245, 221.245], ["M9", 17.245, 223.245], ["M9", 17.245, 225.245], ["M9", 23.495, 209.245], ["M9", 23.495, 211.245], ["M9", 23.495, 213.245], ["M9", 23.495, 215.245], ["M9", 23.495, 217.245], ["M9", 23.495, 219.245], ["M9", 23.495, 221.245], ["M9", 23.495, 223.245], ["M9", 23.495, 225.245], ["M9", 60.995, 59.245], ["M9", 60.995, 61.245], ["M9", 60.995, 63.245], ["M9", 60.995, 65.245], ["M9", 60.995, 67.245], ["M9", 60.995, 69.245], ["M9", 60.995, 71.245], ["M9", 60.995, 73.245], ["M9", 60.995, 75.245], ["M9", 67.245, 59.245], ["M9", 67.245, 61.245], ["M9", 67.245, 63.245], ["M9", 67.245, 65.245], ["M9", 67.245, 67.245], ["M9", 67.245, 69.245], ["M9", 67.245, 71.245], ["M9", 67.245, 73.245], ["M9", 67.245, 75.245], ["M9", 73.495, 59.245], ["M9", 73.495, 61.245], ["M9", 73.495, 63.245], ["M9", 73.495, 65.245], ["M9", 73.495, 67.245], ["M9", 73.495, 69.245], ["M9", 73.495, 71.245], ["M9", 73.495, 73.245], ["M9", 73.495, 75.245], ["M9", 60.995, 159.245], ["M9", 60.995, 161.245], ["M9", 60.995, 163.245], ["M9", 60.995, 165.245], ["M9", 60.995, 167.245], ["M9", 60.995, 169.245], ["M9", 60.995, 171.245], ["M9", 60.995, 173.245], ["M9", 60.995, 175.245], ["M9", 67.245, 159.245], ["M9", 67.245, 161.245], ["M9", 67.245, 163.245], ["M9", 67.245, 165.245], ["M9", 67.245, 167.245], ["M9", 67.245, 169.245], ["M9", 67.245, 171.245], ["M9", 67.245, 173.245], ["M9", 67.245, 175.245], ["M9", 73.495, 159.245], ["M9", 73.495, 161.245], ["M9", 73.495, 163.245], ["M9", 73.495, 165.245], ["M9", 73.495, 167.245], ["M9", 73.495, 169.245], ["M9", 73.495, 171.245], ["M9", 73.495, 173.245], ["M9", 73.495, 175.245], ["M9", 110.995, 9.245], ["M9", 110.995, 11.245], ["M9", 110.995, 13.245], ["M9", 110.995, 15.245], ["M9", 110.995, 17.245], ["M9", 110.995, 19.245], ["M9", 110.995, 21.245], ["M9", 110.995, 23.245], ["M9", 110.995, 25.245], ["M9", 117.245, 9.245], ["M9", 117.245, 11.245], ["M9", 117.245, 13.245], ["M9", 117.245, 15.245], ["M9", 117.245, 17.245], ["M9", 117.245, 19.245], ["M9", 117.245, 21.245], ["M9", 117.245, 23.245], ["M9", 117.245, 25.245], ["M9", 123.495, 9.245], ["M9", 123.495, 11.245], ["M9", 123.495, 13.245], ["M9", 123.495, 15.245], ["M9", 123.495, 17.245], ["M9", 123.495, 19.245], ["M9", 123.495, 21.245], ["M9", 123.495, 23.245], ["M9", 123.495, 25.245], ["M9", 110.995, 109.245], ["M9", 110.995, 111.245], ["M9", 110.995, 113.245], ["M9", 110.995, 115.245], ["M9", 110.995, 117.245], ["M9", 110.995, 119.245], ["M9", 110.995, 121.245], ["M9", 110.995, 123.245], ["M9", 110.995, 125.245], ["M9", 117.245, 109.245], ["M9", 117.245, 111.245], ["M9", 117.245, 113.245], ["M9", 117.245, 115.245], ["M9", 117.245, 117.245], ["M9", 117.245, 119.245], ["M9", 117.245, 121.245], ["M9", 117.245, 123.245], ["M9", 117.245, 125.245], ["M9", 123.495, 109.245], ["M9", 123.495, 111.245], ["M9", 123.495, 113.245], ["M9", 123.495, 115.245], ["M9", 123.495, 117.245], ["M9", 123.495, 119.245], ["M9", 123.495, 121.245], ["M9", 123.495, 123.245], ["M9", 123.495, 125.245], ["M9", 110.995, 209.245], ["M9", 110.995, 211.245], ["M9", 110.995, 213.245], ["M9", 110.995, 215.245], ["M9", 110.995, 217.245], ["M9", 110.995, 219.245], ["M9", 110.995, 221.245], ["M9", 110.995, 223.245], ["M9", 110.995, 225.245], ["M9", 117.245, 209.245], ["M9", 117.245, 211.245], ["M9", 117.245, 213.245], ["M9", 117.245, 215.245], ["M9", 117.245, 217.245], ["M9", 117.245, 219.245], ["M9", 117.245, 221.245], ["M9", 117.245, 223.245], ["M9", 117.245, 225.245], ["M9", 123.495, 209.245], ["M9", 123.495, 211.245], ["M9", 123.495, 213.245], ["M9", 123.495, 215.245], ["M9", 123.495, 217.245], ["M9", 123.495, 219.245], ["M9", 123.495, 221.245], ["M9", 123.495, 223.245], ["M9", 123.495, 225.245], ["M9", 160.995, 59.245], ["M9", 160.995, 61.245], ["M9", 160.995, 63.245], ["M9", 160.995, 65.245], ["M9", 160.995, 67.245], ["M9", 160.995, 69.245], ["M9", 160.995, 71.245], ["M9", 160.995, 73.245], ["M9", 160.995, 75.245], ["M9", 167.245, 59.245], ["M9", 167.245, 61.245], ["M9", 167.245, 63.245], ["M9", 167.245, 65.245], ["M9", 167.245, 67.245], ["M9", 167.245, 69.245], ["M9", 167.245, 71.245], ["M9", 167.245, 73.245], ["M9", 167.245, 75.245], ["M9", 173.495, 59.245], ["M9", 173.495, 61.245], ["M9", 173.495, 63.245], ["M9", 173.495, 65.245], ["M9", 173.495, 67.245], ["M9", 173.495, 69.245], ["M9", 173.495, 71.245], ["M9", 173.495, 73.245], ["M9", 173.495, 75.245], ["M9", 160.995, 159.245], ["M9", 160.995, 161.245], ["M9", 160.995, 163.245], ["M9", 160.995, 165.245], ["M9", 160.995, 167.245], ["M9", 160.995, 169.245], ["M9", 160.995, 171.245], ["M9", 160.995, 173.245], ["M9", 160.995, 175.245], ["M9", 167.245, 159.245], ["M9", 167.245, 161.245], ["M9", 167.245, 163.245], ["M9", 167.245, 165.245], ["M9", 167.245, 167.245], ["M9", 167.245, 169.245], ["M9", 167.245, 171.245], ["M9", 167.245, 173.245], ["M9", 167.245, 175.245], ["M9", 173.495, 159.245], ["M9", 173.495, 161.245], ["M9", 173.495, 163.245], ["M9", 173.495, 165.245], ["M9", 173.495, 167.245], ["M9", 173.495, 169.245], ["M9", 173.495, 171.245], ["M9", 173.495, 173.245], ["M9", 173.495, 175.245], ["M9", 210.995, 9.245], ["M9", 210.995, 11.245], ["M9", 210.995, 13.245], ["M9", 210.995, 15.245], ["M9", 210.995, 17.245], ["M9", 210.995, 19.245], ["M9", 210.995, 21.245], ["M9", 210.995, 23.245], ["M9", 210.995, 25.245], ["M9", 217.245, 9.245], ["M9", 217.245, 11.245], ["M9", 217.245, 13.245], ["M9", 217.245, 15.245], ["M9", 217.245, 17.245], ["M9", 217.245, 19.245], ["M9", 217.245, 21.245], ["M9", 217.245, 23.245], ["M9", 217.245, 25.245], ["M9", 223.495, 9.245], ["M9", 223.495, 11.245], ["M9", 223.495, 13.245], ["M9", 223.495, 15.245], ["M9", 223.495, 17.245], ["M9", 223.495, 19.245], ["M9", 223.495, 21.245], ["M9", 223.495, 23.245], ["M9", 223.495, 25.245], ["M9", 210.995, 109.245], ["M9", 210.995, 111.245], ["M9", 210.995, 113.245], ["M9", 210.995, 115.245], ["M9", 210.995, 117.245], ["M9", 210.995, 119.245], ["M9", 210.995, 121.245], ["M9", 210.995, 123.245], ["M9", 210.995, 125.245], ["M9", 217.245, 109.245], ["M9", 217.245, 111.245], ["M9", 217.245, 113.245], ["M9", 217.245, 115.245], ["M9", 217.245, 117.245], ["M9", 217.245, 119.245], ["M9", 217.245, 121.245], ["M9", 217.245, 123.245], ["M9", 217.245, 125.245], ["M9", 223.495, 109.245], ["M9", 223.495, 111.245], ["M9", 223.495, 113.245], ["M9", 223.495, 115.245], ["M9", 223.495, 117.245], ["M9", 223.495, 119.245], ["M9", 223.495, 121.245], ["M9", 223.495, 123.245], ["M9", 223.495, 125.245], ["M9", 210.995, 209.245], ["M9", 210.995, 211.245], ["M9", 210.995, 213.245], ["M9", 210.995, 215.245], ["M9", 210.995, 217.245], ["M9", 210.995, 219.245], ["M9", 210.995, 221.245], ["M9", 210.995, 223.245], ["M9", 210.995, 225.245], ["M9", 217.245, 209.245], ["M9", 217.245, 211.245], ["M9", 217.245, 213.245], ["M9", 217.245, 215.245], ["M9", 217.245, 217.245], ["M9", 217.245, 219.245], ["M9", 217.245, 221.245], ["M9", 217.245, 223.245], ["M9", 217.245, 225.245], ["M9", 223.495, 209.245], ["M9", 223.495, 211.245], ["M9", 223.495, 213.245], ["M9", 223.495, 215.245], ["M9", 223.495, 217.245], ["M9", 223.495, 219.245], ["M9", 223.495, 221.245], ["M9", 223.495, 223.245], ["M9", 223.495, 225.245], ["M9", 260.995, 59.245], ["M9", 260.995, 61.245], ["M9", 260.995, 63.245], ["M9", 260.995, 65.245], ["M9", 260.995, 67.245], ["M9", 260.995, 69.245], ["M9", 260.995, 71.245], ["M9", 260.995, 73.245], ["M9", 260.995, 75.245], ["M9", 267.245, 59.245], ["M9", 267.245, 61.245], ["M9", 267.245, 63.245], ["M9", 267.245, 65.245], ["M9", 267.245, 67.245], ["M9", 267.245, 69.245], ["M9", 267.245, 71.245], ["M9", 267.245, 73.245], ["M9", 267.245, 75.245], ["M9", 273.495, 59.245], ["M9", 273.495, 61.245], ["M9", 273.495, 63.245], ["M9", 273.495, 65.245], ["M9", 273.495, 67.245], ["M9", 273.495, 69.245], ["M9", 273.495, 71.245], ["M9", 273.495, 73.245], ["M9", 273.495, 75.245], ["M9", 260.995, 159.245], ["M9", 260.995, 161.245], ["M9", 260.995, 163.245], ["M9", 260.995, 165.245], ["M9", 260.995, 167.245], ["M9", 260.995, 169.245], ["M9", 260.995, 171.245], ["M9", 260.995, 173.245], ["M9", 260.995, 175.245], ["M9", 267.245, 159.245], ["M9", 267.245, 161.245], ["M9", 267.245, 163.245], ["M9", 267.245, 165.245], ["M9", 267.245, 167.245], ["M9", 267.245, 169.245], ["M9", 267.245, 171.245], ["M9", 267.245, 173.245], ["M9", 267.245, 175.245], ["M9", 273.495, 159.245], ["M9", 273.495, 161.245], ["M9", 273.495, 163.245], ["M9", 273.495, 165.245], ["M9", 273.495, 167.245], ["M9", 273.495, 169.245], ["M9", 273.495, 171.245], ["M9", 273.495, 173.245], ["M9", 273.495, 175.245], ["M9", 310.995, 9.245], ["M9", 310.995, 11.245], ["M9", 310.995, 13.245], ["M9", 310.995, 15.245], ["M9", 310.995, 17.245], ["M9", 310.995, 19.245], ["M9", 310.995, 21.245], ["M9", 310.995, 23.245], ["M9", 310.995, 25.245], ["M9", 317.245, 9.245], ["M9", 317.245, 11.245], ["M9", 317.245, 13.245], ["M9", 317.245, 15.245], ["M9", 317.245, 17.245], ["M9", 317.245, 19.245], ["M9", 317.245, 21.245], ["M9", 317.245, 23.245], ["M9", 317.245, 25.245], ["M9", 323.495, 9.245], ["M9", 323.495, 11.245], ["M9", 323.495, 13.245], ["M9", 323.495, 15.245], ["M9", 323.495, 17.245], ["M9", 323.495, 19.245], ["M9", 323.495, 21.245], ["M9", 323.495, 23.245], ["M9", 323.495, 25.245], ["M9", 310.995, 109.245], ["M9", 310.995, 111.245], ["M9", 310.995, 113.245], ["M9", 310.995, 115.245], ["M9", 310.995, 117.245], ["M9", 310.995, 119.245], ["M9", 310.995, 121.245], ["M9", 310.995, 123.245], ["M9", 310.995, 125.245], ["M9", 317.245, 109.245], ["M9", 317.245, 111.245], ["M9", 317.245, 113.245], ["M9", 317.245, 115.245], ["M9", 317.245, 117.245], ["M9", 317.245, 119.245], ["M9", 317.245, 121.245], ["M9", 317.245, 123.245], ["M9", 317.245, 125.245], ["M9", 323.495, 109.245], ["M9", 323.495, 111.245], ["M9", 323.495, 113.245], ["M9", 323.495, 115.245], ["M9", 323.495, 117.245], ["M9", 323.495, 119.245], ["M9", 323.495, 121.245], ["M9", 323.495, 123.245], ["M9", 323.495, 125.245], ["M9", 310.995, 209.245], ["M9", 310.995, 211.245], ["M9", 310.995, 213.245], ["M9", 310.995, 215.245], ["M9", 310.995, 217.245], ["M9", 310.995, 219.245], ["M9", 310.995, 221.245], ["M9", 310.995, 223.245], ["M9", 310.995, 225.245], ["M9", 317.245, 209.245], ["M9", 317.245, 211.245], ["M9", 317.245, 213.245], ["M9", 317.245, 215.245], ["M9", 317.245, 217.245], ["M9", 317.245, 219.245], ["M9", 317.245, 221.245], ["M9", 317.245, 223.245], ["M9", 317.245, 225.245], ["M9", 323.495, 209.245], ["M9", 323.495, 211.245], ["M9", 323.495, 213.245], ["M9", 323.495, 215.245], ["M9", 323.495, 217.245], ["M9", 323.495, 219.245], ["M9", 323.495, 221.245], ["M9", 323.495, 223.245], ["M9", 323.495, 225.245]]
sources.VSS = [["M9", 14.120, 59.245], ["M9", 14.120, 61.245], ["M9", 14.120, 63.245], ["M9", 14.120, 65.245], ["M9", 14.120, 67.245], ["M9", 14.120, 69.245], ["M9", 14.120, 71.245], ["M9", 14.120, 73.245], ["M9", 14.120, 75.245], ["M9", 20.370, 59.245], ["M9", 20.370, 61.245], ["M9", 20.370, 63.245], ["M9", 20.370, 65.245], ["M9", 20.370, 67.245], ["M9", 20.370, 69.245], ["M9", 20.370, 71.245], ["M9", 20.370, 73.245], ["M9", 20.370, 75.245], ["M9", 14.120, 159.245], ["M9", 14.120, 161.245], ["M9", 14.120, 163.245], ["M9", 14.120, 165.245], ["M9", 14.120, 167.245], ["M9", 14.120, 169.245], ["M9", 14.120, 171.245], ["M9", 14.120, 173.245], ["M9", 14.120, 175.245], ["M9", 20.370, 159.245], ["M9", 20.370, 161.245], ["M9", 20.370, 163.245], ["M9", 20.370, 165.245], ["M9", 20.370, 167.245], ["M9", 20.370, 169.245], ["M9", 20.370, 171.245], ["M9", 20.370, 173.245], ["M9", 20.370, 175.245], ["M9", 64.120, 9.245], ["M9", 64.120, 11.245], ["M9", 64.120, 13.245], ["M9", 64.120, 15.245], ["M9", 64.120, 17.245], ["M9", 64.120, 19.245], ["M9", 64.120, 21.245], ["M9", 64.120, 23.245], ["M9", 64.120, 25.245], ["M9", 70.370, 9.245], ["M9", 70.370, 11.245], ["M9", 70.370, 13.245], ["M9", 70.370, 15.245], ["M9", 70.370, 17.245], ["M9", 70.370, 19.245], ["M9", 70.370, 21.245], ["M9", 70.370, 23.245], ["M9", 70.370, 25.245], ["M9", 64.120, 109.245], ["M9", 64.120, 111.245], ["M9", 64.120, 113.245], ["M9", 64.120, 115.245], ["M9", 64.120, 117.245], ["M9", 64.120, 119.245], ["M9", 64.120, 121.245], ["M9", 64.120, 123.245], ["M9", 64.120, 125.245], ["M9", 70.370, 109.245], ["M9", 70.370, 111.245], ["M9", 70.370, 113.245], ["M9", 70.370, 115.245], ["M9", 70.370, 117.245], ["M9", 70.370, 119.245], ["M9", 70.370, 121.245], ["M9", 70.370, 123.245], ["M9", 70.370, 125.245], ["M9", 64.120, 209.245], ["M9", 64.120, 211.245], ["M9", 64.120, 213.245], ["M9", 64.120, 215.245], ["M9", 64.120, 217.245], ["M9", 64.120, 219.245], ["M9", 64.120, 221.245], ["M9", 64.120, 223.245], ["M9", 64.120, 225.245], ["M9", 70.370, 209.245], ["M9", 70.370, 211.245], ["M9", 70.370, 213.245], ["M9", 70.370, 215.245], ["M9", 70.370, 217.245], ["M9", 70.370, 219.245], ["M9", 70.370, 221.245], ["M9", 70.370, 223.245], ["M9", 70.370, 225.245], ["M9", 114.120, 59.245], ["M9", 114.120, 61.245], ["M9", 114.120, 63.245], ["M9", 114.120, 65.245], ["M9", 114.120, 67.245], ["M9", 114.120, 69.245], ["M9", 114.120, 71.245], ["M9", 114.120, 73.245], ["M9", 114.120, 75.245], ["M9", 120.370, 59.245], ["M9", 120.370, 61.245], ["M9", 120.370, 63.245], ["M9", 120.370, 65.245], ["M9", 120.370, 67.245], ["M9", 120.370, 69.245], ["M9", 120.370, 71.245], ["M9", 120.370, 73.245], ["M9", 120.370, 75.245], ["M9", 114.120, 159.245], ["M9", 114.120, 161.245], ["M9", 114.120, 163.245], ["M9", 114.120, 165.245], ["M9", 114.120, 167.245], ["M9", 114.120, 169.245], ["M9", 114.120, 171.245], ["M9", 114.120, 173.245], ["M9", 114.120, 175.245], ["M9", 120.370, 159.245], ["M9", 120.370, 161.245], ["M9", 120.370, 163.245], ["M9", 120.370, 165.245], ["M9", 120.370, 167.245], ["M9", 120.370, 169.245], ["M9", 120.370, 171.245], ["M9", 120.370, 173.245], ["M9", 120.370, 175.245], ["M9", 164.120, 9.245], ["M9", 164.120, 11.245], ["M9", 164.120, 13.245], ["M9", 164.120, 15.245], ["M9", 164.120, 17.245], ["M9", 164.120, 19.245], ["M9", 164.120, 21.245], ["M9", 164.120, 23.245], ["M9", 164.120, 25.245], ["M9", 170.370, 9.245], ["M9", 170.370, 11.245], ["M9", 170.370, 13.245], ["M9", 170.370, 15.245], ["M9", 170.370, 17.245], ["M9", 170.370, 19.245], ["M9", 170.370, 21.245], ["M9", 170.370, 23.245], ["M9", 170.370, 25.245], ["M9", 164.120, 109.245], ["M9", 164.120, 111.245], ["M9", 164.120, 113.245], ["M9", 164.120, 115.245], ["M9", 164.120, 117.245], ["M9", 164.120, 119.245], ["M9", 164.120, 121.245], ["M9", 164.120, 123.245], ["M9", 164.120, 125.245], ["M9", 170.370, 109.245], ["M9", 170.370, 111.245], ["M9", 170.370, 113.245], ["M9", 170.370, 115.245], ["M9", 170.370, 117.245], ["M9", 170.370, 119.245], ["M9", 170.370, 121.245], ["M9", 170.370, 123.245], ["M9", 170.370, 125.245], ["M9", 164.120, 209.245], ["M9", 164.120, 211.245], ["M9", 164.120, 213.245], ["M9", 164.120, 215.245], ["M9", 164.120, 217.245], ["M9", 164.120, 219.245], ["M9", 164.120, 221.245], ["M9", 164.120, 223.245], ["M9", 164.120, 225.245], ["M9", 170.370, 209.245], ["M9", 170.370, 211.245], ["M9", 170.370, 213.245], ["M9", 170.370, 215.245], ["M9", 170.370, 217.245], ["M9", 170.370, 219.245], ["M9", 170.370, 221.245], ["M9", 170.370, 223.245], ["M9", 170.370, 225.245], ["M9", 214.120, 59.245], ["M9", 214.120, 61.245], ["M9", 214.120, 63.245], ["M9", 214.120, 65.245], ["M9", 214.120, 67.245], ["M9", 214.120, 69.245], ["M9", 214.120, 71.245], ["M9", 214.120, 73.245], ["M9", 214.120, 75.245], ["M9", 220.370, 59.245], ["M9", 220.370, 61.245], ["M9", 220.370, 63.245], ["M9", 220.370, 65.245], ["M9", 220.370, 67.245], ["M9", 220.370, 69.245], ["M9", 220.370, 71.245], ["M9", 220.370, 73.245], ["M9", 220.370, 75.245], ["M9", 214.120, 159.245], ["M9", 214.120, 161.245], ["M9", 214.120, 163.245], ["M9", 214.120, 165.245], ["M9", 214.120, 167.245], ["M9", 214.120, 169.245], ["M9", 214.120, 171.245], ["M9", 214.120, 173.245], ["M9", 214.120, 175.245], ["M9", 220.370, 159.245], ["M9", 220.370, 161.245], ["M9", 220.370, 163.245], ["M9", 220.370, 165.245], ["M9", 220.370, 167.245], ["M9", 220.370, 169.245], ["M9", 220.370, 171.245], ["M9", 220.370, 173.245], ["M9", 220.370, 175.245], ["M9", 264.120, 9.245], ["M9", 264.120, 11.245], ["M9", 264.120, 13.245], ["M9", 264.120, 15.245], ["M9", 264.120, 17.245], ["M9", 264.120, 19.245], ["M9", 264.120, 21.245], ["M9", 264.120, 23.245], ["M9", 264.120, 25.245], ["M9", 270.370, 9.245], ["M9", 270.370, 11.245], ["M9", 270.370, 13.245], ["M9", 270.370, 15.245], ["M9", 270.370, 17.245], ["M9", 270.370, 19.245], ["M9", 270.370, 21.245], ["M9", 270.370, 23.245], ["M9", 270.370, 25.245], ["M9", 264.120, 109.245], ["M9", 264.120, 111.245], ["M9", 264.120, 113.245], ["M9", 264.120, 115.245], ["M9", 264.120, 117.245], ["M9", 264.120, 119.245], ["M9", 264.120, 121.245], ["M9", 264.120, 123.245], ["M9", 264.120, 125.245], ["M9", 270.370, 109.245], ["M9", 270.370, 111.245], ["M9", 270.370, 113.245], ["M9", 270.370, 115.245], ["M9", 270.370, 117.245], ["M9", 270.370, 119.245], ["M9", 270.370, 121.245], ["M9", 270.370, 123.245], ["M9", 270.370, 125.245], ["M9", 264.120, 209.245], ["M9", 264.120, 211.245], ["M9", 264.120, 213.245], ["M9", 264.120, 215.245], ["M9", 264.120, 217.245], ["M9", 264.120, 219.245], ["M9", 264.120, 221.245], ["M9", 264.120, 223.245], ["M9", 264.120, 225.245], ["M9", 270.370, 209.245], ["M9", 270.370, 211.245], ["M9", 270.370, 213.245], ["M9", 270.370, 215.245], ["M9", 270.370, 217.245], ["M9", 270.370, 219.245], ["M9", 270.370, 221.245], ["M9", 270.370, 223.245], ["M9", 270.370, 225.245], ["M9", 314.120, 59.245], ["M9", 314.120, 61.245], ["M9", 314.120, 63.245], ["M9", 314.120, 65.245], ["M9", 314.120, 67.245], ["M9", 314.120, 69.245], ["M9", 314.120, 71.245], ["M9", 314.120, 73.245], ["M9", 314.120, 75.245], ["M9", 320.370, 59.245], ["M9", 320.370, 61.245], ["M9", 320.370, 63.245], ["M9", 320.370, 65.245], ["M9", 320.370, 67.245], ["M9", 320.370, 69.245], ["M9", 320.370, 71.245], ["M9", 320.370, 73.245], ["M9", 320.370, 75.245], ["M9", 314.120, 159.245], ["M9", 314.120, 161.245], ["M9", 314.120, 163.245], ["M9", 314.120, 165.245], ["M9", 314.120, 167.245], ["M9", 314.120, 169.245], ["M9", 314.120, 171.245], ["M9", 314.120, 173.245], ["M9", 314.120, 175.245], ["M9", 320.370, 159.245], ["M9", 320.370, 161.245], ["M9", 320.370, 163.245], ["M9", 320.370, 165.245], ["M9", 320.370, 167.245], ["M9", 320.370, 169.245], ["M9", 320.370, 171.245], ["M9", 320.370, 173.245], ["M9", 320.370, 175.245]]
# BUMP SOURCES END

[[mode]]
name = "func"
sdc = ["constraints/svb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svb_top.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/svb_top.mbist.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asserted at the pin, released through each domain's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["mbist"]
reason = "BIST runs with the reset synchronizers in use, as in functional mode"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "test_mode takes the reset pins past their synchronizers, and the tester drives them as ordinary inputs"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_fetch.fetch_request*"]
reason = "the configuration request, into the ring node's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.fetch_acknowledge*", "u_ring_node.ring_ready*", "u_ring_node.control[1]*"]
reason = "the acknowledge, the ring's ready level and the BIST start, each into a two-flop synchronizer of the core"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_enable*", "u_ring_node.hold_max_length*", "u_ring_node.hold_index_base*"]
reason = "held configuration, stable while the acknowledge is high, taken by the core only after the acknowledge has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_fetch.status_word*", "u_config_fetch.gather_status_word*", "u_config_fetch.mbist_status_word*"]
reason = "status words loaded only as the core raises its request, at least 32 core cycles after a core reset, and held until it rises again, taken by the ring node only after the request has passed its synchronizer"

[[crossing]]
scheme = "other"
from = ["u_ring_node.*"]
to = ["scan_out"]
modes = ["func", "mbist"]
reason = "the top's last scan chain ends in the ring node, and scan outputs are read only in shift, where both clocks come from the tester's one source"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where the top's last scan chain passes from the core clock to the ring clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"
