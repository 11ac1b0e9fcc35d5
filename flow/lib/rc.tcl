source $platform_dir/setRC.tcl

# M8 and M9 carry only supply straps, and the platform leaves them without resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells
