# Routing layers

# Signals use M2 to M7 (M1 stays inside the cells). The clock tree is routed
# on M5 to M7, as its wire estimate assumed.
set_routing_layers -signal M2-M7 -clock M5-M7
