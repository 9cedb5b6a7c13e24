# Soft reset of clk_pix 12 lines after the render frame start (v = LINES_TOTAL - 20); the panel restarts at once, and the frame that shows the aborted render frame is undefined
# The placement is for the short frame of 93 lines: 147,312 clk_ctl cycles per frame less 19,008 for 12 lines
sync
tex_data 000100 0302010003020100 0302010003020100 0302010003020100 0302010003020100 0302010003020100 0302010003020100 0302010003020100 0302010003020100
list_start
reg_write 0100 0000001F 000003E0 00007C00 00007FFF
list_data 04000000 024EFE0C 000003E8 00000000 04000000 024E01F4 040003E8 00000000 04000000 01EA0000 020003E8 00000300 04000000 0230FC7C 000003E8 00000000 04000000 01D6FED4 000003E8 00000000 04000000 01D6FC7C 000003E8 00000000
list_data 05000002 00000100 07000000 00004001 05000000 00000000 07000003 0000A004
list_end
wait_complete
sync
frames 1

# Place the reset write at v = LINES_TOTAL - 20 of the frame after this sync
sync
place_before 1F530
reset_domain 3
frames 2
reg_read 0001
reg_read 0009
