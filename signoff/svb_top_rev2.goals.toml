# Goals no worse than the sign-off run of svb_top_eco.
# Written by scripts/eco_goals.py from that run's report.json.

[[goal]]
figure = "setup_slack_ns"
min = 0.035091

[[goal]]
figure = "hold_slack_ns"
min = 0.00539

[[goal]]
figure = "ir_drop_pct"
max = 1.876

[[goal]]
figure = "router_violations"
max = 0

[[goal]]
figure = "drc_violations"
max = 0
