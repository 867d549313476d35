# Global-route segments of a saved stage, for scripts/congestion_map.py

source flow/views.tcl

read_db $::env(SEGMENTS_DB)
write_global_route_segments $::env(SEGMENTS_OUT)
