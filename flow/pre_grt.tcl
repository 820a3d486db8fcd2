# clock nets are routed on M5 to M7, the layers their estimate used
set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)
