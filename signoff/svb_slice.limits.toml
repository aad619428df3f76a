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
macro_mw = { fakeram_256x64 = 3.0, fakeregfile_64x64 = 2.0 }

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "mbist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"
max = 13370.0                  # outline at RTL freeze, 146.934 x 90.990 um at 53% utilization

[[goal]]
figure = "power_mw"
max = 23.0                     # power-virus run, 16.0 mW of it the macros; release 1.3 drew 22.635 mW

[[goal]]
figure = "setup_slack_ns"
min = 0.010                    # setup margin kept at every corner for a metal-only ECO
