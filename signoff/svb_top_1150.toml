# The 1.15 GHz grade of the top, 870 ps, built under build/1150, with the
# grade's slices.
include = "signoff/svb_top_1150.limits.toml"
design = "designs/svb_top_1150.json"
patience = 4

[vars]
build = "build/1150"

[files]
synth = "$build/top/1_synth.v"
def = "$build/top/9_final.def"
gds = "$build/top/9_final.gds"

# Tests that reach past the design bench's twelve runs, which the design
# check allows no more of. They count for the mutant check, not at a release.
[[extra_bench]]
top = "svb_tb"
files = ["tb/svb_model.sv", "tb/svb_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=partial_word", "+test=long_column"]

[[macro]]
name = "svb_slice"
lef = "$build/slice/svb_slice.lef"
gds = "$build/slice/9_final.gds"
lib = { slow = "$build/slice/svb_slice_slow.lib", typical = "$build/slice/svb_slice_typical.lib", fast = "$build/slice/svb_slice_fast.lib" }
report = "$build/signoff/svb_slice_1150/report.json"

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

# The kit's abstract starts its supply bars 0.048 um from the pins, which
# the router could not reach cleanly. The flow writes a copy with the bars
# 0.096 um away, as on the 64x64 register file, and routes against it.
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
# over a 16 um pad on its own M9 strap.
[power]
# BUMP SOURCES BEGIN (scripts/bump_sources.py writes the lines up to the end mark)
sources.VDD = [["M9", 20.370, 12.370], ["M9", 20.370, 14.370], ["M9", 20.370, 16.370], ["M9", 20.370, 18.370], ["M9", 20.370, 20.370], ["M9", 20.370, 22.370], ["M9", 20.370, 24.370], ["M9", 20.370, 26.370], ["M9", 20.370, 28.370], ["M9", 20.370, 112.370], ["M9", 20.370, 114.370], ["M9", 20.370, 116.370], ["M9", 20.370, 118.370], ["M9", 20.370, 120.370], ["M9", 20.370, 122.370], ["M9", 20.370, 124.370], ["M9", 20.370, 126.370], ["M9", 20.370, 128.370], ["M9", 20.370, 212.370], ["M9", 20.370, 214.370], ["M9", 20.370, 216.370], ["M9", 20.370, 218.370], ["M9", 20.370, 220.370], ["M9", 20.370, 222.370], ["M9", 20.370, 224.370], ["M9", 20.370, 226.370], ["M9", 20.370, 228.370], ["M9", 70.370, 62.370], ["M9", 70.370, 64.370], ["M9", 70.370, 66.370], ["M9", 70.370, 68.370], ["M9", 70.370, 70.370], ["M9", 70.370, 72.370], ["M9", 70.370, 74.370], ["M9", 70.370, 76.370], ["M9", 70.370, 78.370], ["M9", 70.370, 162.370], ["M9", 70.370, 164.370], ["M9", 70.370, 166.370], ["M9", 70.370, 168.370], ["M9", 70.370, 170.370], ["M9", 70.370, 172.370], ["M9", 70.370, 174.370], ["M9", 70.370, 176.370], ["M9", 70.370, 178.370], ["M9", 120.370, 12.370], ["M9", 120.370, 14.370], ["M9", 120.370, 16.370], ["M9", 120.370, 18.370], ["M9", 120.370, 20.370], ["M9", 120.370, 22.370], ["M9", 120.370, 24.370], ["M9", 120.370, 26.370], ["M9", 120.370, 28.370], ["M9", 120.370, 112.370], ["M9", 120.370, 114.370], ["M9", 120.370, 116.370], ["M9", 120.370, 118.370], ["M9", 120.370, 120.370], ["M9", 120.370, 122.370], ["M9", 120.370, 124.370], ["M9", 120.370, 126.370], ["M9", 120.370, 128.370], ["M9", 120.370, 212.370], ["M9", 120.370, 214.370], ["M9", 120.370, 216.370], ["M9", 120.370, 218.370], ["M9", 120.370, 220.370], ["M9", 120.370, 222.370], ["M9", 120.370, 224.370], ["M9", 120.370, 226.370], ["M9", 120.370, 228.370], ["M9", 170.370, 62.370], ["M9", 170.370, 64.370], ["M9", 170.370, 66.370], ["M9", 170.370, 68.370], ["M9", 170.370, 70.370], ["M9", 170.370, 72.370], ["M9", 170.370, 74.370], ["M9", 170.370, 76.370], ["M9", 170.370, 78.370], ["M9", 170.370, 162.370], ["M9", 170.370, 164.370], ["M9", 170.370, 166.370], ["M9", 170.370, 168.370], ["M9", 170.370, 170.370], ["M9", 170.370, 172.370], ["M9", 170.370, 174.370], ["M9", 170.370, 176.370], ["M9", 170.370, 178.370], ["M9", 220.370, 12.370], ["M9", 220.370, 14.370], ["M9", 220.370, 16.370], ["M9", 220.370, 18.370], ["M9", 220.370, 20.370], ["M9", 220.370, 22.370], ["M9", 220.370, 24.370], ["M9", 220.370, 26.370], ["M9", 220.370, 28.370], ["M9", 220.370, 112.370], ["M9", 220.370, 114.370], ["M9", 220.370, 116.370], ["M9", 220.370, 118.370], ["M9", 220.370, 120.370], ["M9", 220.370, 122.370], ["M9", 220.370, 124.370], ["M9", 220.370, 126.370], ["M9", 220.370, 128.370], ["M9", 220.370, 212.370], ["M9", 220.370, 214.370], ["M9", 220.370, 216.370], ["M9", 220.370, 218.370], ["M9", 220.370, 220.370], ["M9", 220.370, 222.370], ["M9", 220.370, 224.370], ["M9", 220.370, 226.370], ["M9", 220.370, 228.370], ["M9", 270.370, 62.370], ["M9", 270.370, 64.370], ["M9", 270.370, 66.370], ["M9", 270.370, 68.370], ["M9", 270.370, 70.370], ["M9", 270.370, 72.370], ["M9", 270.370, 74.370], ["M9", 270.370, 76.370], ["M9", 270.370, 78.370], ["M9", 270.370, 162.370], ["M9", 270.370, 164.370], ["M9", 270.370, 166.370], ["M9", 270.370, 168.370], ["M9", 270.370, 170.370], ["M9", 270.370, 172.370], ["M9", 270.370, 174.370], ["M9", 270.370, 176.370], ["M9", 270.370, 178.370], ["M9", 320.370, 12.370], ["M9", 320.370, 14.370], ["M9", 320.370, 16.370], ["M9", 320.370, 18.370], ["M9", 320.370, 20.370], ["M9", 320.370, 22.370], ["M9", 320.370, 24.370], ["M9", 320.370, 26.370], ["M9", 320.370, 28.370], ["M9", 320.370, 112.370], ["M9", 320.370, 114.370], ["M9", 320.370, 116.370], ["M9", 320.370, 118.370], ["M9", 320.370, 120.370], ["M9", 320.370, 122.370], ["M9", 320.370, 124.370], ["M9", 320.370, 126.370], ["M9", 320.370, 128.370], ["M9", 320.370, 212.370], ["M9", 320.370, 214.370], ["M9", 320.370, 216.370], ["M9", 320.370, 218.370], ["M9", 320.370, 220.370], ["M9", 320.370, 222.370], ["M9", 320.370, 224.370], ["M9", 320.370, 226.370], ["M9", 320.370, 228.370]]
sources.VSS = [["M9", 14.120, 6.120], ["M9", 14.120, 8.120], ["M9", 14.120, 10.120], ["M9", 14.120, 12.120], ["M9", 14.120, 14.120], ["M9", 14.120, 16.120], ["M9", 14.120, 18.120], ["M9", 14.120, 20.120], ["M9", 14.120, 22.120], ["M9", 14.120, 106.120], ["M9", 14.120, 108.120], ["M9", 14.120, 110.120], ["M9", 14.120, 112.120], ["M9", 14.120, 114.120], ["M9", 14.120, 116.120], ["M9", 14.120, 118.120], ["M9", 14.120, 120.120], ["M9", 14.120, 122.120], ["M9", 14.120, 206.120], ["M9", 14.120, 208.120], ["M9", 14.120, 210.120], ["M9", 14.120, 212.120], ["M9", 14.120, 214.120], ["M9", 14.120, 216.120], ["M9", 14.120, 218.120], ["M9", 14.120, 220.120], ["M9", 14.120, 222.120], ["M9", 64.120, 56.120], ["M9", 64.120, 58.120], ["M9", 64.120, 60.120], ["M9", 64.120, 62.120], ["M9", 64.120, 64.120], ["M9", 64.120, 66.120], ["M9", 64.120, 68.120], ["M9", 64.120, 70.120], ["M9", 64.120, 72.120], ["M9", 64.120, 156.120], ["M9", 64.120, 158.120], ["M9", 64.120, 160.120], ["M9", 64.120, 162.120], ["M9", 64.120, 164.120], ["M9", 64.120, 166.120], ["M9", 64.120, 168.120], ["M9", 64.120, 170.120], ["M9", 64.120, 172.120], ["M9", 114.120, 6.120], ["M9", 114.120, 8.120], ["M9", 114.120, 10.120], ["M9", 114.120, 12.120], ["M9", 114.120, 14.120], ["M9", 114.120, 16.120], ["M9", 114.120, 18.120], ["M9", 114.120, 20.120], ["M9", 114.120, 22.120], ["M9", 114.120, 106.120], ["M9", 114.120, 108.120], ["M9", 114.120, 110.120], ["M9", 114.120, 112.120], ["M9", 114.120, 114.120], ["M9", 114.120, 116.120], ["M9", 114.120, 118.120], ["M9", 114.120, 120.120], ["M9", 114.120, 122.120], ["M9", 114.120, 206.120], ["M9", 114.120, 208.120], ["M9", 114.120, 210.120], ["M9", 114.120, 212.120], ["M9", 114.120, 214.120], ["M9", 114.120, 216.120], ["M9", 114.120, 218.120], ["M9", 114.120, 220.120], ["M9", 114.120, 222.120], ["M9", 164.120, 56.120], ["M9", 164.120, 58.120], ["M9", 164.120, 60.120], ["M9", 164.120, 62.120], ["M9", 164.120, 64.120], ["M9", 164.120, 66.120], ["M9", 164.120, 68.120], ["M9", 164.120, 70.120], ["M9", 164.120, 72.120], ["M9", 164.120, 156.120], ["M9", 164.120, 158.120], ["M9", 164.120, 160.120], ["M9", 164.120, 162.120], ["M9", 164.120, 164.120], ["M9", 164.120, 166.120], ["M9", 164.120, 168.120], ["M9", 164.120, 170.120], ["M9", 164.120, 172.120], ["M9", 214.120, 6.120], ["M9", 214.120, 8.120], ["M9", 214.120, 10.120], ["M9", 214.120, 12.120], ["M9", 214.120, 14.120], ["M9", 214.120, 16.120], ["M9", 214.120, 18.120], ["M9", 214.120, 20.120], ["M9", 214.120, 22.120], ["M9", 214.120, 106.120], ["M9", 214.120, 108.120], ["M9", 214.120, 110.120], ["M9", 214.120, 112.120], ["M9", 214.120, 114.120], ["M9", 214.120, 116.120], ["M9", 214.120, 118.120], ["M9", 214.120, 120.120], ["M9", 214.120, 122.120], ["M9", 214.120, 206.120], ["M9", 214.120, 208.120], ["M9", 214.120, 210.120], ["M9", 214.120, 212.120], ["M9", 214.120, 214.120], ["M9", 214.120, 216.120], ["M9", 214.120, 218.120], ["M9", 214.120, 220.120], ["M9", 214.120, 222.120], ["M9", 264.120, 56.120], ["M9", 264.120, 58.120], ["M9", 264.120, 60.120], ["M9", 264.120, 62.120], ["M9", 264.120, 64.120], ["M9", 264.120, 66.120], ["M9", 264.120, 68.120], ["M9", 264.120, 70.120], ["M9", 264.120, 72.120], ["M9", 264.120, 156.120], ["M9", 264.120, 158.120], ["M9", 264.120, 160.120], ["M9", 264.120, 162.120], ["M9", 264.120, 164.120], ["M9", 264.120, 166.120], ["M9", 264.120, 168.120], ["M9", 264.120, 170.120], ["M9", 264.120, 172.120], ["M9", 314.120, 6.120], ["M9", 314.120, 8.120], ["M9", 314.120, 10.120], ["M9", 314.120, 12.120], ["M9", 314.120, 14.120], ["M9", 314.120, 16.120], ["M9", 314.120, 18.120], ["M9", 314.120, 20.120], ["M9", 314.120, 22.120], ["M9", 314.120, 106.120], ["M9", 314.120, 108.120], ["M9", 314.120, 110.120], ["M9", 314.120, 112.120], ["M9", 314.120, 114.120], ["M9", 314.120, 116.120], ["M9", 314.120, 118.120], ["M9", 314.120, 120.120], ["M9", 314.120, 122.120], ["M9", 314.120, 206.120], ["M9", 314.120, 208.120], ["M9", 314.120, 210.120], ["M9", 314.120, 212.120], ["M9", 314.120, 214.120], ["M9", 314.120, 216.120], ["M9", 314.120, 218.120], ["M9", 314.120, 220.120], ["M9", 314.120, 222.120]]
# BUMP SOURCES END

[[mode]]
name = "func"
sdc = ["constraints/svb_top_1150.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svb_top.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/svb_top_1150.mbist.sdc"]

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
