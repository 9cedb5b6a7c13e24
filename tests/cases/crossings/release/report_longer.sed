# The report's path from hold_at_cs is longer than the SDF's
# expect: 1.372 ns in the SDF against 3.372 ns in the report
s|"type": "routing", "delay": 0.433,|"type": "routing", "delay": 2.433,|
