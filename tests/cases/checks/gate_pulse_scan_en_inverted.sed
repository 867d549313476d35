# Inverts scan_en at the test enable of the write clock gate of the fourth
# delay-line register file (g_delay_line[3]) alone, so that the gate stays open
# in function while the macro's write enable still decides every write.
/^module ldpc_regfile_64x64\>/,/^endmodule/{
s/^module ldpc_regfile_64x64 (/module ldpc_regfile_64x64 #(parameter WRITE_TEST_INVERT = 1'b0) (/
/u_write_clock_gate/,/);/s/\.test_enable *(scan_en)/.test_enable (scan_en ^ WRITE_TEST_INVERT)/
}
/g_delay_line/,/endgenerate/s/ldpc_regfile_64x64 u_delay_line (/ldpc_regfile_64x64 #(.WRITE_TEST_INVERT(i == 3)) u_delay_line (/
