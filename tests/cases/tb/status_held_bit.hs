# STATUS bit 5 is set only while the SCLK side is held, so the first read after each hold shows it clear. The testbench
# host checks bit 5 and the unlisted bits of every STATUS read, the two that the model cannot give included.
sync
reset_domain 4
reg_read 0001
reset_domain 0
reg_read 0001

# A watchdog of one frame expires at the next frame start
reg_write 000A 00000001
silent 1
reg_read 0001
reg_read 0002
