# Moves the lane input budget of the 90 MHz set to 2.8 ns, below the bound's
# lower end of 4.3 - 1.389 = 2.911 ns.
/SPEED_GRADE) == 80} {$/,/^}$/{
  /^} else {$/,/^}$/s/^\(  *set lane_in  *\)[0-9.]*$/\12.8/
}
