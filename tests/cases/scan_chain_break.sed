# Ties the scan input of the netlist's first scan flop low, which cuts the
# chain that holds it.
0,/\.SCD([^)]*)/s//.SCD(1'b0)/
