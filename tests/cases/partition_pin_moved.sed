# Moves the abstract's eng_data[45] pin from x = 62.72 to x = 100.05 um on
# the north edge, where no copy in the top has it.
/^  PIN eng_data\[45\]$/,/^  END eng_data\[45\]$/s/RECT .*;/RECT  100.05 693.19 100.19 693.68 ;/
