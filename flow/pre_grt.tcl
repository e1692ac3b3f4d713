# Global routing resources for global and detailed routing
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Clock nets on Metal4 and Metal5, where the trunk's wide rule applies and
# the estimates used to build and balance the tree hold
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Gate enable flops back into their chains where the tree stage put them;
# not in the ECO stage, whose database has them threaded already
if {![info exists ::bge_eco]} {
    source $::env(BGE_FLOW)/scan_rethread.tcl
}
