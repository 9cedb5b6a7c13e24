# The figures come from placement and routing never completed
# expect: check_timing: FAIL the log has no routing section
/^Info: Routing complete/d
