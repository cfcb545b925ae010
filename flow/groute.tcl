# Global route

# Metal1 holds the rails and the cells' pins, so the global router starts at
# Metal2 and the detailed router reaches the pins on Metal1.

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

file delete -force $::env(STAGE_DIR)/congestion.rpt
global_route -congestion_iterations 100 \
    -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose
