# Ties the enable of the packer's read-out clock gate low, so that the column
# registers, the estimates and the syndrome never load.
/u_readout_clock_gate/,/);/s/\.enable *(.*),$/.enable      (1'b0),/
