# routing layers
# signals may use M1 to M7 and clocks M4 to M7. M1 keeps its tracks for the cells' own pins
# and rails, so the global router gets none of it and the detailed router uses it only to
# reach pins.
set_routing_layers -signal M1-M7 -clock M4-M7
set_global_routing_layer_adjustment M1 1.0
set_global_routing_layer_adjustment M2-M5 0.25

# M6 is the only horizontal layer over the bank columns, and the buses of the first column
# cross the second on it. it reaches no cell pins, so it keeps more of its tracks, as
# does M7 above it.
set_global_routing_layer_adjustment M6-M7 0.15

# clock wires priced on M5, as in the tree build
set_wire_rc -clock -layer M5
