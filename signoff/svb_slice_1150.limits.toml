kind = "block"
kit = "asap7"
cells = 44000                  # twice the planned 22,000

[limits]
ir_drop_pct = 0.4              # 3% at 1.25 times power-virus power, less the top share

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=power_virus"
macro_mw = { fakeram_256x64 = 3.26, fakeregfile_64x64 = 2.17 }   # the 943 ps figures scaled by frequency

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "mbist"]
period_ns = 0.870
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"
max = 13370.0                  # the outline of the 943 ps grade, 146.934 x 90.990 um at 53% utilization

[[goal]]
figure = "power_mw"
max = 25.0                     # power-virus run, 17.4 mW of it the macros; the 943 ps grade's 23.0 mW scaled by frequency

[[goal]]
figure = "setup_slack_ns"
min = 0.010                    # setup margin kept at every corner for a metal-only ECO
