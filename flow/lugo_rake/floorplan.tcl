# ===========================================================================
# floorplan.tcl  lugo_rake outline, macro pairs, ports and grid
# ===========================================================================

set dbu     [[[ord::get_db] getTech] getDbUnitsPerMicron]
set sram    [[ord::get_db] findMaster [lindex $macro_masters 0]]
set site    [[[ord::get_db] findMaster $tap_cell] getSite]
set site_w  [expr {[$site getWidth] / double($dbu)}]
set row_h   [expr {[$site getHeight] / double($dbu)}]
set macro_w [expr {[$sram getWidth] / double($dbu)}]
set macro_h [expr {[$sram getHeight] / double($dbu)}]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# 1.2:1, at 55% of the free rows for the cell area placed at RTL freeze.
# The pair strips and the channel between the sample columns were the
# sparsest regions at 2760 x 2300 um (25% and 40% placed), so they give up
# the height and width. The local clock gates took out the hold
# multiplexers, and 2710 x 2240 um then placed 50.1% (layout run L47), so
# the outline shrank at 1.2:1 to about 56%.
set die_w 2655.0
set die_h 2195.0
set die_area [list 0 0 $die_w $die_h]

# Macros stand at least 20 um from every die edge, so that their side pins
# can be reached. About 65 nets pass the west and east keep-outs beside a
# pair, which fill 70% of the 93 met2 and met4 tracks of 30 um.
set keepout_x 34.0
set keepout_y 20.0
set halo      10.0

# ---------------------------------------------------------------------------
# Columns, west to east
# ---------------------------------------------------------------------------

# The core edge lies under the outer macros' halos, so no row piece narrower
# than a site is left between a halo and the core edge.
set core_x0 [expr {ceil(($keepout_x - $halo) / $site_w) * $site_w}]

# Between the sample columns pass the nets of both columns' strips to the
# middle band and the east column's control pins, about 180 beside a pair.
# 80 um hold 260 met2 and met4 tracks, so they take 70% of them, as in the
# keep-outs.
set channel_w [expr {174 * $site_w}]

set x_sample_west [expr {$core_x0 + ceil(($keepout_x - $core_x0) / $site_w) * $site_w}]
set x_sample_east [expr {$x_sample_west + $macro_w + $channel_w}]
set x_deskew [expr {$core_x0 + floor(($die_w - $keepout_x - $macro_w - $core_x0) / $site_w) * $site_w}]

set channel_x0 [expr {$x_sample_west + $macro_w + $halo}]
set channel_x1 [expr {$x_sample_east - $halo}]
set field_x0   [expr {$x_sample_east + $macro_w + $halo}]
set field_x1   [expr {$x_deskew - $halo}]

# ---------------------------------------------------------------------------
# Pairs, north and south
# ---------------------------------------------------------------------------

# The strip between the two macros of a pair holds their interface registers.
# Macro top edges stand at the kit's offset above a global-route tile line.
set strip 70.0

proc tile_below {y} {
    expr {floor(($y - $::macro_tile_offset) / $::route_tile) * $::route_tile + $::macro_tile_offset}
}
proc tile_above {y} {
    expr {ceil(($y - $::macro_tile_offset) / $::route_tile) * $::route_tile + $::macro_tile_offset}
}

set north_upper_top [tile_below [expr {$die_h - $keepout_y}]]
set north_upper_y   [expr {$north_upper_top - $macro_h}]
set north_lower_top [tile_below [expr {$north_upper_y - $strip}]]
set north_lower_y   [expr {$north_lower_top - $macro_h}]

set south_lower_top [tile_above [expr {$keepout_y + $macro_h}]]
set south_lower_y   [expr {$south_lower_top - $macro_h}]
set south_upper_top [tile_above [expr {$south_lower_top + $strip + $macro_h}]]
set south_upper_y   [expr {$south_upper_top - $macro_h}]

set band_y0 [expr {$south_upper_top + $halo}]
set band_y1 [expr {$north_lower_y - $halo}]

# Rows end under the halos of the south and north macro rows too
set core_y0 [expr {floor(($south_lower_y - $halo) / $row_h) * $row_h}]
set core_y1 [expr {$core_y0 + floor(($north_upper_top + $halo - $core_y0) / $row_h) * $row_h}]
set core_area [list $core_x0 $core_y0 [expr {$die_w - $core_x0}] $core_y1]

# ---------------------------------------------------------------------------
# Macro places
# ---------------------------------------------------------------------------

# Port 0 (din0, dout0, wmask0, addr0[1:0]) lies on the south edge of the
# master, its control pins low on the west edge. R0 above MX turns both data
# edges to the strip between the two macros of a pair.
set macro_places [list \
    {g_sample_bank\W+0\W} R0 $x_sample_west $north_upper_y \
    {g_sample_bank\W+1\W} MX $x_sample_west $north_lower_y \
    {g_sample_bank\W+2\W} R0 $x_sample_west $south_upper_y \
    {g_sample_bank\W+3\W} MX $x_sample_west $south_lower_y \
    {g_sample_bank\W+4\W} R0 $x_sample_east $north_upper_y \
    {g_sample_bank\W+5\W} MX $x_sample_east $north_lower_y \
    {g_sample_bank\W+6\W} R0 $x_sample_east $south_upper_y \
    {g_sample_bank\W+7\W} MX $x_sample_east $south_lower_y \
    {g_deskew_bank\W+0\W} R0 $x_deskew     $north_upper_y \
    {g_deskew_bank\W+1\W} MX $x_deskew     $north_lower_y \
    {g_deskew_bank\W+2\W} R0 $x_deskew     $south_upper_y \
    {g_deskew_bank\W+3\W} MX $x_deskew     $south_lower_y]

# ---------------------------------------------------------------------------
# Placement blockages
# ---------------------------------------------------------------------------

# Soft blockages {x0 y0 x1 y1} keep global placement out of the channel
# beside each macro row, where the nets between strips and middle band pass.
set soft_blockages {}
foreach {bottom top} [list $south_lower_y $south_lower_top $south_upper_y $south_upper_top \
                          $north_lower_y $north_lower_top $north_upper_y $north_upper_top] {
    lappend soft_blockages [list $channel_x0 $bottom $channel_x1 $top]
}

# The ends of each pair strip are the mouths through which its nets leave,
# and global routing overflowed there with the strip's own registers filling
# them. The registers stay within the strip, clear of its last 30 um.
set mouth 30.0
foreach {bottom top} [list $south_lower_top $south_upper_y $north_lower_top $north_upper_y] {
    foreach x [list $x_sample_west $x_sample_east $x_deskew] {
        set x1 [expr {$x + $macro_w}]
        if {$x > $x_sample_west} {
            lappend soft_blockages [list [expr {$x - $halo}] $bottom [expr {$x + $mouth}] $top]
        }
        if {$x < $x_deskew} {
            lappend soft_blockages [list [expr {$x1 - $mouth}] $bottom [expr {$x1 + $halo}] $top]
        }
    }
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density 0.60

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# Ports by interface: die edge and span in um
set port_plan [list \
    {rx_* sample_clk sample_rst_n} left   $band_y0  $band_y1 \
    {host_* clk rst_n}             top    $field_x0 $field_x1 \
    {sym_*}                        right  $band_y0  $band_y1 \
    {test_mode scan_*}             bottom $field_x0 $field_x1]

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# met4 straps of one net every 54.28 um hold 10% of the met4 tracks in the
# channels. met5 carries no signal and is dense for the macros' vias.
# met5 straps 4.8 um wide take three via4 cuts at each crossing. With
# one cut, the crossing of an SRAM's ring next to a supply pin carried up
# to 3.9 mA, against the kit's 2.49 mA per via4 cut.
set strap_width     1.6
set strap_pitch     54.28
set top_strap_width 4.8
set top_strap_pitch 27.2

# Length of each supply pin at the west and east ends of a met5 strap
set supply_pin_depth 4.0
