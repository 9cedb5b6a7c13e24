# Routing leaves hold violations
# expect: check_timing: FAIL hold: 12 violations
/^Info: Max delay negedge/a\
\
Info: 12 Hold/min time violations (showing 10 worst paths):
