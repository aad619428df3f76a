include = ["signoff/svb_top.limits.toml"]
design = "design.json"
patience = 4

# A metal-only ECO on the released top. The checks run against the limits
# alone, since the ECO goals come from a frozen run of the whole top.
[vars]
build = "build"

[files]
synth = "$build/top/1_synth.v"
def = "$build/top/11_metal.def"
gds = "$build/top/11_metal.gds"

# Spare cells are rewired in metal alone, so every cell, the fill, the pins
# and the outline are those of the released top.
[frozen]
start = "$build/top/10_eco.def"
keep = ["base_layers", "placement", "pins", "outline"]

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
