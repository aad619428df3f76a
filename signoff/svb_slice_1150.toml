# The 1.15 GHz grade of the slice, 870 ps, built under build/1150.
include = "signoff/svb_slice_1150.limits.toml"
design = "designs/svb_slice_1150.json"
patience = 3

[vars]
build = "build/1150"

[files]
synth = "$build/slice/1_synth.v"
def = "$build/slice/9_final.def"
gds = "$build/slice/9_final.gds"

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

# The bench runs the whole top around the slice, so the top's macros need
# their simulation models here too.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[mode]]
name = "func"
sdc = ["constraints/svb_slice_1150.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svb_slice.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/svb_slice_1150.mbist.sdc"]

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.507]
output_ns = [0.0, 0.507]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"
