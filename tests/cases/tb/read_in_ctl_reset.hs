# A REG_READ that arrives while clk_ctl is in reset is not served: the engine leaves IO undriven and the host reads undefined data
sync
reg_write 000A 00000006

# SOFT_RESET bit 0 by a plain register write, then two reads that do not wait for RDY. The first is in flight when the
# reset lands and the second starts inside it.
reg_write 000B 00000001
force_reg_read 000A
force_reg_read 000A
reg_read 000A
reg_read 0000
