# Moves the top's eng_data[45] pin to x = 172.91 um, 100 um east of its
# partition pin on u_quadrant_0.
/^ *- eng_data\[45\] + NET/,/;$/s/FIXED ( [0-9]* /FIXED ( 172910 /
