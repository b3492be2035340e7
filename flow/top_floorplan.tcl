# ----------------------------------------------------------------------
# top_floorplan.tcl    outline, bank rows, taps and pins of the top
# ----------------------------------------------------------------------

source flow/setup.tcl
source flow/scan.tcl
source flow/pins.tcl

read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

set swapped [swap_scan_flops scan_en]
puts "scan flops: $swapped"

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set bank_master [[ord::get_db] findMaster mcs_bank]
set bank_width  [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# Four banks and three channels across, two rows and the spine up, and
# the border all round, rounded to whole sites and rows. Rows cover the
# border too, so that port buffers stand next to their pins. Two sites
# more across leave room for place_macro, which puts each bank's pins on
# track.
set border_x    [expr {ceil($border / $site_width) * $site_width}]
set border_y    [expr {ceil($border / $row_height) * $row_height}]
set banks_width  [expr {(ceil((4 * $bank_width + 3 * $bank_channel) / $site_width) + 2) * $site_width}]
set banks_height [expr {ceil((2 * $bank_height + $spine_height) / $row_height) * $row_height}]
set die_width   [expr {$banks_width + 2 * $border_x}]
set die_height  [expr {$banks_height + 2 * $border_y}]
set margin      $core_margin

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Bank rows
# ----------------------------------------------------------------------

set halo [expr {round($bank_halo * $dbu)}]
foreach {row orientation names} $bank_rows {
    set y [expr {$row eq "south" ? $border_y : $border_y + $banks_height - $bank_height}]
    set x $border_x
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no bank instance $name"
        }
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
        odb::dbBox_create $inst $halo $halo $halo $halo
        set x [expr {$x + $bank_width + $bank_channel}]
    }
}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

set ::env(TAP_CELL_NAME)     $tap_cell
set ::env(MACRO_ROWS_HALO_X) $bank_halo
set ::env(MACRO_ROWS_HALO_Y) $bank_halo
source $platform/openRoad/tapcell.tcl

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set placed_pins {}
foreach {edge layer low middle high} $pin_edges {
    if {$edge in {south north}} {
        set span [list $margin [expr {$die_width - $margin}]]
    } else {
        set span [list $margin [expr {$die_height - $margin}]]
    }
    lassign [place_edge_pins $edge $layer $low $middle $high {*}$span $pin_group_gap $pin_max_pitch] pins pitch
    set placed_pins [concat $placed_pins $pins]
    puts [format "%-6s %4d pins at %.3f um" $edge [llength $pins] $pitch]
}
if {[llength $placed_pins] != [llength [$block getBTerms]]} {
    error "[llength [$block getBTerms]] ports, [llength $placed_pins] in the pin groups"
}

# ----------------------------------------------------------------------
# Exchange select groups
# ----------------------------------------------------------------------

source flow/mcs_top_groups.tcl

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set report [open $reports/2_floorplan.txt w]
puts $report [format "%-24s %.3f x %.3f um" die $die_width $die_height]
puts $report [format "%-24s %.3f x %.3f um" bank $bank_width $bank_height]
puts $report [format "%-24s %.1f um2" cell_area $cell_area]
puts $report [format "%-24s %.1f um2" bank_area $macro_area]
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
puts $report [format "%-24s %.1f um2" free_area [expr {$core_area - $macro_area}]]
puts $report [format "%-24s %d" scan_flops $swapped]
close $report

write_stage 2_floorplan
