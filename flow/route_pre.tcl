# Routing layers

# Signals use M2 to M7 (M1 stays inside the cells). Clock nets may use the
# same layers: with every clock net held to M5 to M7, M6 was the only
# horizontal layer left to them, and global routing of run r09 overflowed
# eightfold there under the notch corner, where the gated trees start.
set_routing_layers -signal M2-M7 -clock M2-M7

# Layer adjustments
# The first detailed pass of run r14 left 80% of its markers on M2 and M3,
# all over the standard cell area, while global routing had put only 19% to
# 21% of M5 and M6 to use and 3% of M7 (flat adjustment of 0.25). The lower
# layers get less of the global router's capacity here, so that their
# wiring moves up. On the r14 tree this took M2's demand from 542,731 to
# 407,443 and M3's from 791,076 to 676,461, with no overflow and 1.3% more
# wire. The placer keeps the platform's adjustment.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.2
