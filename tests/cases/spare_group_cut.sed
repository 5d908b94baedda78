/^ *- spare_g00_mux2_0 /d
s/ ( spare_g00_mux2_0 [A-Z0-9]* )//g
s/ spare_g00_mux2_0\( \|$\)/\1/g
