# Tie the tile's reset inactive where the netlist uses it
/^ *input rst_n;/!s/(rst_n)/(1'b1)/g
