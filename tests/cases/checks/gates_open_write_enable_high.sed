# Ties the write enable pin of every 64 x 64 register-file macro high, so that
# the write clock gate alone decides which edges write, as long as scan_en is 0.
/^module ldpc_regfile_64x64\>/,/^endmodule/s/\.wen_in *(write_enable_q)/.wen_in    (1'b1)/
