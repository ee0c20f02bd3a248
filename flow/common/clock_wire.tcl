# Clock wire parasitics

# Estimate clock wires as M5, where the router runs the trunks. The platform's default clock wire has
# about 2.7 times the resistance of M5 and makes the tree builder add levels that it does not need.
set_wire_rc -clock -layer M5


