# A latch, which the check cannot classify
# expect: 1 cells of type $dlatch, which the check cannot classify
s/^  output reg  \[7:0\] ctl_count$/  output reg  [7:0] ctl_count,\n  output reg        latched/
$i\  always @*\n    if (soft_request)\n      latched = data[1];\n
