# Ties the scan enable of the first scan flop in the netlist low, so that it
# loads its functional input while its chain shifts.
/^ *SDFH/{
:statement
/;/!{
N
b statement
}
s/\.SE([^)]*)/.SE(1'b0)/
:rest
n
b rest
}
