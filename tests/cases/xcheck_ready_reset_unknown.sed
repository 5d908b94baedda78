# Loads an unknown into the lane ready flop at every core reset edge.
s/hit_ready_q  <= 1'b0;/hit_ready_q  <= 1'bx;/
