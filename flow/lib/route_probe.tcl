# ===========================================================================
# route_probe.tcl  global route of the placed design, for congestion
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db [stage_path 3_place place.odb]
load_timing

# Overflow is reported, not repaired: the database is not saved. The probe
# keeps to the layers' own tracks, since the closer tracks that the router
# otherwise gives an overfull die would hide the overflow.
global_route -allow_congestion -keep_to_tracks -verbose \
    -congestion_report_file [stage_path 3_place congestion.rpt]
