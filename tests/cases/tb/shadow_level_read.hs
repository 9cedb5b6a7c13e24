# SHADOW_LEVEL reads 0x101010 from configuration on, its old value while a
# list that writes it is built, and the masked new value once that list is
# displayed; a later list without a write keeps it
sync
reg_read 0015

list_start
reg_write 0010 00203040
reg_write 0015 FFE5C0A1
reg_read 0015
list_data 04000000 024EFE0C 000003E8 00000000 04000000 024E01F4 040003E8 00000000 04000000 01F40000 020003E8 04000000 07000000 00004001
list_end
wait_complete
sync
frames 1
reg_read 0015

# A list with no SHADOW_LEVEL write
list_start
reg_write 0010 00402010
list_data 04000000 024EFE0C 000003E8 00000000 04000000 024E01F4 040003E8 00000000 04000000 01F40000 020003E8 04000000 07000000 00004001
list_end
wait_complete
sync
frames 1
reg_read 0015
reg_read 0010
