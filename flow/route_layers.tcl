# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CAPACITY
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# REPAIR MARGINS
# Three pins missed the 0.32 ns slew limit at the fast corner by 0.6 ps after extraction, so
# slew and capacitance are repaired here to 10% inside the limits.
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10
