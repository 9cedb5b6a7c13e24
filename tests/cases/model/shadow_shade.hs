# A shadow triangle over a white triangle and over the background, shaded at
# the reset SHADOW_LEVEL and then at 0x0A2130 with edge marking, antialiasing
# and fog
sync
reg_read 15
list_start
reg_write 10 000040
list_data 04000000 024efe0c 000003e8 00000000
list_data 04000000 024e01f4 040003e8 00000000
list_data 04000000 01f40000 020003e8 04000000
list_data 06000040
list_data 07000000 00004001
list_data 04000000 0258fd44 000003e8 00000000
list_data 04000000 02580064 000003e8 00000000
list_data 04000000 0226ff38 000003e8 00000000
list_data 06020080
list_data 07000003 0000a004
list_end
wait_complete
sync
frames 1
# same triangles, new shade, edges, antialiasing and fog
list_start
reg_write 10 000040
reg_write 14 3
reg_write 15 0a2130
reg_write 11 804020
reg_write 12 000001
reg_write 13 ffffff
reg_write 5f 000040
reg_write 18 00ff00
list_data 04000000 024efe0c 000003e8 00000000
list_data 04000000 024e01f4 040003e8 00000000
list_data 04000000 01f40000 020003e8 04000000
list_data 06000042
list_data 07000000 00004001
list_data 04000000 0258fd44 000003e8 00000000
list_data 04000000 02580064 000003e8 00000000
list_data 04000000 0226ff38 000003e8 00000000
list_data 06020080
list_data 07000003 0000a004
list_end
wait_complete
sync
frames 1
reg_read 15
