# Usage: SEGMENTS_DB=X.odb SEGMENTS_FILE=X.seg PNR -exit scripts/route_segments.tcl
# Writes the global routes that a saved stage holds, net by net, as segments on the gcell centres,
# for scripts/route_usage.py.
read_db $::env(SEGMENTS_DB)
write_global_route_segments $::env(SEGMENTS_FILE)
if {![file exists $::env(SEGMENTS_FILE)] || [file size $::env(SEGMENTS_FILE)] == 0} {
    error "no global routes written from $::env(SEGMENTS_DB)"
}
