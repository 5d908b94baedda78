# Swaps the top pins of eng_valid[3] and eng_valid[40], so that port 3 has
# one pin inside port 40's span above u_quadrant_2.
s/^\( *- \)eng_valid\[3\] + NET eng_valid\[3\] /\1eng_valid[swap] + NET eng_valid[swap] /
s/^\( *- \)eng_valid\[40\] + NET eng_valid\[40\] /\1eng_valid[3] + NET eng_valid[3] /
s/^\( *- \)eng_valid\[swap\] + NET eng_valid\[swap\] /\1eng_valid[40] + NET eng_valid[40] /
