# Launch read nibbles from the falling edge, as the port did before
# expect: FAIL read data
s/reg  \[27:0\] out_word;/reg  [31:0] out_word;/
s/out_word <= read_data\[27:0\];/out_word <= read_data;/
s/out_word <= {out_word\[23:0\], 4'd0};/out_word <= {out_word[27:0], 4'd0};/
s/always_ff @(posedge qspi_sclk or posedge frame_rst) begin : read_launch/always_ff @(negedge qspi_sclk or posedge frame_rst) begin : read_launch/
s/qspi_io_oe  <= load_output | (phase == PH_OUTPUT \&\& count != 5'd7);/qspi_io_oe  <= (phase == PH_OUTPUT);/
s/qspi_io_out <= load_output ? read_data\[31:28\] : out_word\[27:24\];/qspi_io_out <= out_word[31:28];/
