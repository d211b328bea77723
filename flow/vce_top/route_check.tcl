# Pins over their limits after the repair, at global-route parasitics
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_1_grt_electrical.rpt
