# The first standard cell of a netlist renamed to a master that no library holds
0,/^\( *\)\([A-Za-z0-9]*_ASAP7_75t_[A-Z]*\) /s//\1\2_MISSING /
