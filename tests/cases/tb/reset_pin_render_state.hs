# Render state reads back its reset values after a pin reset in the middle of a frame, although
# the list shown before the reset wrote SHADOW_LEVEL, FOG_START and BG_COLOR. The reset comes
# half a frame after a render frame start while the next list is built, and a list without render
# state writes then shades its shadow polygon by 0x101010, as the model draws it.
# plusargs: +reset_pulse_ns=1300
sync

# Show a list that writes the three registers and shades a shadow polygon
list_start
reg_write 0015 001F0203
reg_write 0013 00123456
reg_write 0010 00405060
list_data 04000000 024EFE0C 000003E8 00000000 04000000 024E01F4 040003E8 00000000 04000000 01F40000 020003E8 04000000 07000000 00004001
list_data 06020000 04000000 023AFF06 000003B6 00000000 04000000 023A00FA 000003B6 00000000 04000000 02080000 000003B6 00000000 07000003 0000A004
list_end
wait_complete
sync
frames 1
reg_read 0015
reg_read 0013
reg_read 0010

# Build the next list and pulse host_reset_n half a frame after the render frame start
sync
list_start
list_data 04000000 024EFE0C 000003E8 00000000 04000000 024E01F4 040003E8 00000000 04000000 01F40000 020003E8 04000000 07000000 00004001
place_before 11FB8
list_data 06020000 04000000 023AFF06 000003B6 00000000
reset_pin
reg_read 0015
reg_read 0013
reg_read 0010

# Show a list with a shadow polygon and no render state write
sync
list_start
list_data 04000000 024EFE0C 000003E8 00000000 04000000 024E01F4 040003E8 00000000 04000000 01F40000 020003E8 04000000 07000000 00004001
list_data 06020000 04000000 023AFF06 000003B6 00000000 04000000 023A00FA 000003B6 00000000 04000000 02080000 000003B6 00000000 07000003 0000A004
list_end
wait_complete
sync
frames 1
reg_read 0015
reg_read 0013
reg_read 0010
reg_read 0009
