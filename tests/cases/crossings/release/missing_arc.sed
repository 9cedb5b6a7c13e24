# The reset gate has no delay arc from the input that hold_at_cs drives
# expect: no delay arc from host.qspi.frame_rst_LUT4_Z/C
/(IOPATH C F /d
