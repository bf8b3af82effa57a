# ------------------------------------------------------------------
# spares.tcl  Spare cells of the map joined to the logic
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
run_checks timed

set ::clock_tree_built 1
open_stage [setting INPUT]
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set reports [setting LEVEL_DIR]

# ==================================================================
# Map
# ==================================================================

# Each row: a spare's pin, the net that it joins, and the base cells'
# pins that move to that net. Everything after a # is a comment. A net
# that does not exist yet is created.
set rows {}
set file [open [setting ECO_MAP]]
foreach line [split [read $file] \n] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line ne ""} {
        lappend rows $line
    }
}
close $file
if {![llength $rows]} {
    error "eco spares: [setting ECO_MAP] holds no row"
}

# ==================================================================
# Connections
# ==================================================================

set start_cells [llength [$block getInsts]]
set touched [dict create]
set cut [dict create]
set used [dict create]

proc eco_iterm {block name pin} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco spares: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco spares: $name has no pin $pin"
    }
    return $iterm
}

# Pins leave their old nets. A tie net or the spare itself may not be
# touched by repair, which also stops a connection, so the mark is
# lifted while the pin moves.
proc eco_move {iterm net touched_name cut_name} {
    upvar $touched_name touched
    upvar $cut_name cut
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        dict set cut [$old getName] 1
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

foreach row $rows {
    set loads [lassign $row spare pin net_name]
    if {![string match spare_* $spare]} {
        error "eco spares: $spare is no spare cell"
    }
    # Nets named eco_* are new; any other must stand in the base, or
    # the spare would join an empty net of that name
    set net [$block findNet $net_name]
    if {$net eq "NULL" && ![string match eco_* $net_name]} {
        error "eco spares: the base has no net $net_name"
    }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    set iterm [eco_iterm $block $spare $pin]
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    eco_move $iterm $net touched cut
    $inst setDoNotTouch $held
    dict set used $spare 1
    foreach load $loads {
        lassign [split $load /] name load_pin
        if {[string match spare_* $name]} {
            error "eco spares: $load is a spare's pin; give it a row of its own"
        }
        eco_move [eco_iterm $block $name $load_pin] $net touched cut
    }
}

# A spare whose output now drives logic has no open output left; an
# empty tie net would be a dangling wire.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        error "eco spares: net $name is left without pins"
    }
}
if {[llength [$block getInsts]] != $start_cells} {
    error "eco spares: the cell count changed"
}

set file [open $reports/eco_1_spares.nets w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
set file [open $reports/eco_1_spares.cut w]
puts $file [join [lsort [dict keys $cut]] \n]
close $file
set file [open $reports/eco_1_spares.cells w]
puts $file [join [lsort [dict keys $used]] \n]
close $file
puts "eco spares: [dict size $used] spares used, [dict size $touched] nets touched"

# The layout is routed, so timing waits for the route of the touched
# nets in the next stage.
check_constraints eco_spares

save_stage eco_1_spares
write_figures eco_1_spares [list spares_used [dict size $used] nets_touched [dict size $touched]]
