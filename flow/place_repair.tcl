# Setup repair after placement

estimate_parasitics -placement
repair_timing -setup
report_worst_slack -max
