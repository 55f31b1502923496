# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CAPACITY
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# REPAIR MARGINS
# Three pins missed the 0.32 ns slew limit at the fast corner by 0.6 ps after extraction, so
# capacitance is repaired here to 10% inside the limit. Slew goes to 25% inside: with 10%, the
# release run's extraction read 0.331 ns on a buffer's 94 loads and 0.357 ns on a register's
# output, so the estimate on global-route wires read those nets at least 15% and 24% low.
set ::env(SLEW_MARGIN) 25
set ::env(CAP_MARGIN) 10
