# ===========================================================================
# antenna_check.tcl  antenna rules on the final DEF, open tools
# ===========================================================================

# Runs in a fresh session of the open tools on the DEF, with the run-time
# LEFs: the SRAM's gives each macro input a gate area, the cells' gives the
# diode none, as sign-off reads them.

source [file join $::env(TECH_DIR) kit.tcl]
read_lef $tech(tech_lef)
read_lef $tech(cell_lef_run)
read_lef $tech(sram_lef_run)
read_def $::env(ANTENNA_DEF)
set_thread_count 8

set violations [check_antennas -verbose -report_file $::env(ANTENNA_REPORT)]
puts "antenna nets $violations"
if {$violations > 0} {
    puts "antenna check: FAIL $violations nets over the rule, see $::env(ANTENNA_REPORT)"
    exit 1
}
puts "antenna check: PASS"
