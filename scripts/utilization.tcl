# ===========================================================================
# utilization.tcl  placed utilization, by region and in total
# ===========================================================================

set rules {utilization}
source [file join [file dirname [info script]] floorplan_rules.tcl]
