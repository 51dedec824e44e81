# Global routing estimate of a placed layout

read_db $::env(FLOW_DB)
source [file join [file dirname [info script]] route_layers.tcl]
global_route -congestion_report_file $::env(FLOW_CONGESTION) -allow_congestion -verbose
