# Routing layers

# Signals use M2 to M7 (M1 stays inside the cells). Clock nets may use the
# same layers: with every clock net held to M5 to M7, M6 was the only
# horizontal layer left to them, and global routing of run r09 overflowed
# eightfold there under the notch corner, where the gated trees start.
set_routing_layers -signal M2-M7 -clock M2-M7
