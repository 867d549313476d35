# Ties the scan enable of the first scan flop in the netlist high, so that it
# keeps shifting through the capture edges.
/^ *SDFH/{
:statement
/;/!{
N
b statement
}
s/\.SE([^)]*)/.SE(1'b1)/
:rest
n
b rest
}
