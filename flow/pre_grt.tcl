# clock nets are routed on M4 to M7. M4 has about the resistance of M5, on which the clock
# tree is estimated, and with M5 to M7 alone the gated clocks of the bucket entries
# overflowed and the global route moved signal nets far aside (route-15).
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
