# layer adjustments
# Metal2 and Metal3 carry the pin access under the rows, so the router is kept off
# them where it can use Metal4 and Metal5. They keep more than is usual here, since
# the macro pins leave only on Metal2 and the lane band is closed by the tap macros
# on Metal1 to Metal4: with 0.65 and 0.5, gcells at those pin edges overflowed.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# the clock trunk and the upper levels of the trees on the two upper layers
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
