# Global route of the placed top, for congestion only
read_db $::env(TOP_DB)
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
# -verbose prints the resources and usage of each layer (M6, M7) into the log
global_route -allow_congestion -verbose -congestion_report_file $::env(TOP_CONGESTION)
