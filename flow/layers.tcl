# ROUTING LAYERS
# Signals stay below TopMetal2, which carries only the supply mesh.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Wire parasitics of the platform, and room kept for detailed routing: Metal2
# crowds first, so it gives up most.
source $platform_dir/setRC.tcl
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
