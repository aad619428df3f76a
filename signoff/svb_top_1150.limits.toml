kind = "block"
kit = "asap7"
cells = 30000                  # the planned 14,000 of its own logic, with room for the rate repairs

[limits]
ir_drop_pct = 2.0              # 3% at 1.25 times power-virus power, less the slice share

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=power_virus"
macro_mw = { fakeregfile_128x64 = 2.60, fakeram7_256x34 = 1.95 }   # the 943 ps figures scaled by frequency

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "mbist"]
period_ns = 0.870
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.350]       # the 943 ps budgets scaled to the period
output_ns = [0.0, 0.387]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_payload_bytes_per_cycle"
min = 32.0

[[goal]]
figure = "bench_views_per_cycle"
min = 4.0

[[goal]]
figure = "bench_gather_bytes_per_cycle"
min = 28.0                     # long views, near the payload bus's 32 bytes a cycle

[[goal]]
figure = "bench_gather_views_per_cycle"
min = 0.9                      # 16-byte long views, near one look-up a cycle

[[goal]]
figure = "die_area_um2"
max = 90523.0                  # the outline of the 943 ps grade, 355.158 x 254.880 um, 1.4:1

[[goal]]
figure = "power_mw"
max = 153.0                    # power-virus run with the slices at their own runs; the 943 ps grade's 141.0 mW scaled by frequency

[[goal]]
figure = "setup_slack_ns"
min = 0.010                    # setup margin kept at every corner for a metal-only ECO
