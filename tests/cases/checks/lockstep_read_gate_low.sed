# Ties the enable of the read clock gate in the 128 x 64 register-file wrapper
# low, so that the edge-sign and check-state macros never get a read clock.
/^module ldpc_regfile_128x64\>/,/^endmodule/{
/u_read_clock_gate/,/);/s/\.enable *([^)]*)/.enable      (1'b0)/
}
