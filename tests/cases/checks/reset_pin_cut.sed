# Holds the reset pin's first gate at the inactive level, so that the reset
# never reaches the registers.
s/\.A(rst_n)/.A(1'b1)/
