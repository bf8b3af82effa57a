# ------------------------------------------------------------------
# floorplan.tcl  Bank die, SRAM row, pins and taps
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
run_checks timed

read_views
read_verilog [setting INPUT]
link_design [setting DESIGN]
read_constraints
check_constraints floorplan

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ==================================================================
# Core size
# ==================================================================

# Cells of the first synthesis and the macros fill 54% of the core
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [setting UTILIZATION]
set core_area   [expr {($cell_area + $macro_area) / $utilization}]

set entry_master [[ord::get_db] findMaster [setting ENTRY_MACRO]]
set repl_master  [[ord::get_db] findMaster [setting REPLACEMENT_MACRO]]
set entry_width  [expr {double([$entry_master getWidth]) / $units}]
set entry_height [expr {double([$entry_master getHeight]) / $units}]
set repl_width   [expr {double([$repl_master getWidth]) / $units}]
set repl_height  [expr {double([$repl_master getHeight]) / $units}]

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

# Entry macros come in face-to-face pairs
set entries [macros_of [setting ENTRY_MACRO]]
set pairs   [expr {[llength $entries] / 2}]
if {[llength $entries] < 2 || [llength $entries] % 2} {
    error "floorplan: expected an even number of [setting ENTRY_MACRO], found [llength $entries]"
}

# Keep-out round every macro, and the shortest row that gets a tap
set halo     [setting MACRO_HALO]
set min_rows 14.0

# Heights in steps of 2.16 um (8 rows, 45 M4 tracks) keep rows and the
# macros' M4 pins on their tracks; widths in steps of 0.432 um (8
# sites, 9 M5 tracks).
set row_step    2.16
set column_step 0.432

# The band over the SRAM row holds the replacement macro against the
# north edge. Rows under that macro must be 14 um or none, so the band
# is either just the macro's height or at least 14 um more than it
# with keep-outs; a core that would fall between the two takes the
# shorter band and grows in width. The shorter band is rounded up to
# the height step, or the rows' grid would leave the two macros
# overlapping.
set tight_height [expr {ceil(($entry_height + $repl_height) / $row_step) * $row_step}]
set loose_height [expr {$entry_height + $repl_height + 2 * $halo + $min_rows}]
set core_height  [expr {sqrt($core_area)}]
if {$core_height < $loose_height} {
    set core_height $tight_height
}

# The SRAM row needs a compare column of at least 14 um of rows inside
# the keep-outs for each pair; a core too narrow for it grows in width
# and loses height.
set row_width [expr {$pairs * (2 * $entry_width + $min_rows + 2 * $halo)}]
if {$core_area / $core_height < $row_width} {
    set core_height [expr {max($tight_height, $core_area / $row_width)}]
}
set core_height [expr {max($tight_height, round($core_height / $row_step) * $row_step)}]
set core_width  [expr {max($row_width, $core_area / $core_height)}]
set core_width  [expr {ceil($core_width / $column_step) * $column_step}]
set margin      $row_step

# A grade that keeps an earlier release's outline gives its core size
if {[setting CORE_SIZE] ne "auto"} {
    lassign [setting CORE_SIZE] core_width core_height
}

initialize_floorplan -site [setting SITE] \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source [file join [setting PLATFORM_DIR] openRoad make_tracks.tcl]
set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting CLOCK_LAYERS]

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $units}]
set core_y0 [expr {double([$core yMin]) / $units}]
set core_x1 [expr {double([$core xMax]) / $units}]
set core_y1 [expr {double([$core yMax]) / $units}]

# ==================================================================
# SRAM row
# ==================================================================

# Face-to-face pairs along the south edge, each around its own column
# of tag compare and syndrome logic, the pairs back to back:
# MY | column | R0, MY | column | R0, and so on.
set column [expr {($core_width - 2 * $pairs * $entry_width) / $pairs}]
if {$column - 2 * $halo < $min_rows} {
    error [format "floorplan: rows of %.1f um in the compare columns would get no taps" [expr {$column - 2 * $halo}]]
}
set pair_width [expr {2 * $entry_width + $column}]
set index 0
foreach inst $entries {
    set pair [expr {$index / 2}]
    set x0   [expr {$core_x0 + $pair * $pair_width}]
    if {$index % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $x0 $core_y0] -orientation MY
    } else {
        place_macro -macro_name [$inst getName] -location [list [expr {$x0 + $entry_width + $column}] $core_y0] -orientation R0
    }
    incr index
}

# Replacement macro in the band, against the north edge at the east
# end, pins facing the decide logic
set repls [macros_of [setting REPLACEMENT_MACRO]]
if {[llength $repls] != 1} {
    error "floorplan: expected one [setting REPLACEMENT_MACRO], found [llength $repls]"
}
place_macro -macro_name [[lindex $repls 0] getName] \
    -location [list [expr {$core_x1 - $repl_width}] [expr {$core_y1 - $repl_height}]] -orientation R0

check_macros floorplan

# ==================================================================
# Pins
# ==================================================================

# West edge, from north to south in the order of the data flow.
# Adjacent pins alternate between the two horizontal layers.
set pin_groups {
    requests  {in_valid in_side in_port in_data*}
    credits   {credit_local credit_remote}
    responses {rsp_local_valid rsp_local_data* rsp_local_credit rsp_remote_valid rsp_remote_data* rsp_remote_credit}
    snoop     {snp_request snp_grant snp_pull snp_word_valid snp_word_last snp_word_data* ack_valid ack_data*}
    control   {bank_id* reinit init_busy lost_present err_corrected err_uncorrected inject_* rst_n clk scan_en test_mode scan_in* scan_out*}
}

set ordered {}
set placed  {}
foreach {group patterns} $pin_groups {
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $placed} {
                lappend matched $name
            }
        }
        if {![llength $matched]} {
            error "floorplan: pin pattern $pattern of $group matches no port"
        }
        foreach name [lsort -dictionary $matched] {
            lappend ordered $name
            lappend placed $name
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed} {
        error "floorplan: port [$bterm getName] is in no pin group"
    }
}

# Pins stand beside the band, clear of the SRAM row and within the
# north half of the edge.
set pin_layers [setting PIN_LAYERS]
set die_height [expr {$core_height + 2 * $margin}]
set pin_top    [expr {$die_height - 2 * $margin}]
set pin_bottom [expr {max($die_height / 2, $core_y0 + $entry_height + 2 * $halo)}]
set pin_step   [expr {($pin_top - $pin_bottom) / [llength $ordered]}]
if {$pin_step < 0.096} {
    error "floorplan: [llength $ordered] pins do not fit the west edge beside the band"
}
set index 0
foreach name $ordered {
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    set y [expr {$pin_top - $index * $pin_step}]
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
    incr index
}

# ==================================================================
# Taps
# ==================================================================

# The rows stop at the keep-out round each macro.
tapcell -tapcell_master [setting TAP_CELL] -endcap_master [setting TAP_CELL] \
    -distance [setting TAP_DISTANCE] -halo_width_x $halo -halo_width_y $halo

save_stage 2_floorplan
write_figures 2_floorplan
