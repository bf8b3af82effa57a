# ------------------------------------------------------------------
# cells.tcl  ECO cones, scan and clock on the released top
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
run_checks {timed power_grid placement clocked}

set ::clock_tree_built 1
open_stage [setting INPUT]
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports [setting SCAN_ENABLE]] -to [get_clocks [setting RING_CLOCK]]

set db     [ord::get_db]
set block  [ord::get_db_block]
set report [open [setting LEVEL_DIR]/eco_1_cells.changes w]
source [setting ECO_CONES]

# The database escapes brackets in names that are not bus bits
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the database"
    }
    return $inst
}

remove_fillers

# ==================================================================
# Cut the changed registers' cones
# ==================================================================

# Each changed register's data pin leaves its old net. Every cell left
# driving nothing is then removed, back to registers, ports and cells
# that still have other loads.
set cut_nets {}
foreach name $eco_changed_registers {
    set iterm [[find_inst $name] findITerm D]
    lappend cut_nets [$iterm getNet]
    $iterm disconnect
}

set removed {}
set touched_nets {}
while {[llength $cut_nets]} {
    set next {}
    foreach net $cut_nets {
        if {[llength [$net getBTerms]]} {
            continue
        }
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads} {
            lappend touched_nets [$net getName]
            continue
        }
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            continue
        }
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential] || [sta::find_liberty_cell [$master getName]] eq "NULL"} {
            lappend touched_nets [$net getName]
            continue
        }
        set others 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                incr others
            }
        }
        if {$others} {
            continue
        }
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL"} {
                lappend next $input
            }
        }
        lappend removed "[$driver getName] [$master getName]"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    set cut_nets [lsort -unique $next]
}
puts "eco: [llength $eco_changed_registers] registers cut, [llength $removed] cells removed"
foreach line $removed {
    puts $report "removed $line"
}

# ==================================================================
# Start cells locked
# ==================================================================

# Only the ECO's own cells may move. The start cells' status is put
# back once the new ones are legal.
set start_status {}
set start_cells [$block getInsts]
foreach inst $start_cells {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

# ==================================================================
# New registers
# ==================================================================

# Each takes the scan twin of the master that synthesis chose, and
# its output net is new.
set twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set new_cells {}
set new_registers {}
set nets {}
foreach entry $eco_added_registers {
    lassign $entry name master pins
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master -> kind flavour] || ![dict exists $twins $kind]} {
        error "eco: register $name ($master) has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $twins $kind]_$flavour] [db_name $name]]
    set output [odb::dbNet_create $block "eco_q_[llength $new_registers]"]
    [$inst findITerm QN] connect $output
    lappend new_registers $inst
    lappend new_cells $inst
    puts $report "added [$inst getName] [[$inst getMaster] getName]"
}

# ==================================================================
# Cone cells and nets
# ==================================================================

# Boundary nets are found in the start database: a register's output,
# a port behind its input buffer, a macro pin, or a kept module's
# output net by its released name, which one of its cells must drive.
proc boundary_net {kind driver pin} {
    set block [ord::get_db_block]
    switch $kind {
        register - macro {
            set net [[find_inst $driver] findITerm $pin]
            if {$net ne "NULL"} {
                set net [$net getNet]
            }
        }
        port {
            set net [[$block findBTerm $driver] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                set cell [sta::find_liberty_cell [[$buffer getMaster] getName]]
                if {$cell ne "NULL" && [$cell is_buffer]} {
                    set net [[$buffer findITerm Y] getNet]
                }
            }
        }
        module {
            set net [$block findNet $pin]
            set inside 0
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal] && [string match $driver/* [[$iterm getInst] getName]]} {
                        set inside 1
                    }
                }
            }
            if {!$inside} {
                error "eco: net $pin is not driven from inside $driver"
            }
        }
    }
    if {$net eq "NULL"} {
        error "eco: boundary net of $kind $driver $pin not found"
    }
    return $net
}

foreach entry $eco_boundary {
    lassign $entry key kind driver pin
    dict set nets $key [boundary_net $kind $driver $pin]
}

proc eco_net {key} {
    upvar nets nets
    if {![dict exists $nets $key]} {
        dict set nets $key [odb::dbNet_create [ord::get_db_block] $key]
    }
    return [dict get $nets $key]
}

set index 0
foreach entry $eco_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] "eco_[incr index]"]
    if {$inst eq "NULL"} {
        error "eco: cell $name ($master) could not be created"
    }
    foreach {pin key} $pins {
        [$inst findITerm $pin] connect [eco_net $key]
    }
    lappend new_cells $inst
    puts $report "added [$inst getName] $master for $name"
}

foreach entry $eco_added_registers {
    lassign $entry name master pins
    set inst [find_inst $name]
    foreach {pin key} $pins {
        if {$pin ne "QN"} {
            [$inst findITerm $pin] connect [eco_net $key]
        }
    }
}

foreach entry $eco_changed_inputs {
    lassign $entry name pin key
    [[find_inst $name] findITerm $pin] connect [eco_net $key]
}

# ==================================================================
# Placement of the new cells
# ==================================================================

# Each new cell starts at the mean of the placed pins that it connects
# to, new cells taken in rounds, and is then legalized with every start
# cell locked.
proc pin_centre {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![$peer isPlaced]} continue
            lassign [$peer getLocation] px py
            incr x $px
            incr y $py
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

set waiting $new_cells
for {set round 0} {$round < 20 && [llength $waiting]} {incr round} {
    set left {}
    set placed {}
    foreach inst $waiting {
        set centre [pin_centre $inst]
        if {$centre eq ""} {
            lappend left $inst
        } else {
            lappend placed $inst $centre
        }
    }
    foreach {inst centre} $placed {
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    set waiting $left
}
if {[llength $waiting]} {
    error "eco: [llength $waiting] new cells connect to nothing placed"
}

# ==================================================================
# Clock and scan enable
# ==================================================================

# The clock of a start register, traced from its clock pin through the
# tree's buffers and any clock gate to a port: {port gated}
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    set gated 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $gated]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $cell]} {
            set gated 1
            set net [[[$driver getInst] findITerm CLK] getNet]
        } else {
            set input ""
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set input [$iterm getNet]
                }
            }
            set net $input
        }
    }
    return {}
}

proc chain_follower {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                if {[string match SDFH* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                    return $iterm
                }
                set cell [sta::find_liberty_cell [[$load getMaster] getName]]
                if {$cell ne "NULL" && [$cell is_buffer]} {
                    lappend next [[$load findITerm Y] getNet]
                }
            }
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return $bterm
                }
            }
        }
        set nets $next
    }
    error "eco: the chain after [$inst getName] leads nowhere"
}

# Start registers of the new registers' clock: those on its free tree
# lend their leaf net, and any of them can lead the new ones into its
# chain unless it is a synchronizer's first stage.
set clock [setting ECO_CLOCK]
set leaf_peers {}
set chain_peers {}
foreach inst $start_cells {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match */* [$inst getName]]} continue
    lassign [clock_source $inst] port gated
    if {$port ne $clock} continue
    if {!$gated} {
        lappend leaf_peers $inst
    }
    set first_stage 0
    foreach pattern [setting SYNC_FIRST_STAGES] {
        if {[string match $pattern [$inst getName]]} {
            set first_stage 1
        }
    }
    if {!$first_stage && ![string match *dbBTerm [chain_follower $inst]]} {
        lappend chain_peers $inst
    }
}
if {![llength $leaf_peers] || ![llength $chain_peers]} {
    error "eco: no start register on the free $clock tree"
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc nearest {inst candidates} {
    set best ""
    set best_distance 0
    foreach other $candidates {
        set d [distance $inst $other]
        if {$best eq "" || $d < $best_distance} {
            set best $other
            set best_distance $d
        }
    }
    return $best
}

# Each leaf net takes at most ECO_LEAF_SINKS new registers, so that no
# leaf's slew grows much. A register takes the nearest leaf with room.
set leaf_added {}
foreach inst $new_registers {
    set ranked [lsort -integer -index 0 [lmap peer $leaf_peers {list [distance $inst $peer] $peer}]]
    set chosen ""
    foreach pair $ranked {
        set peer [lindex $pair 1]
        set leaf [[$peer findITerm CLK] getNet]
        if {![dict exists $leaf_added [$leaf getName]] || [dict get $leaf_added [$leaf getName]] < [setting ECO_LEAF_SINKS]} {
            set chosen $peer
            break
        }
    }
    set leaf [[$chosen findITerm CLK] getNet]
    dict incr leaf_added [$leaf getName]
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SE] connect [[$chosen findITerm SE] getNet]
    puts $report "clock [$inst getName] [$leaf getName] from [$chosen getName]"
}

# ==================================================================
# Scan chains
# ==================================================================

# Each new register joins the chain of the nearest start register of
# its clock that does not end a chain, right after it. Those that share
# a leader follow it in nearest-neighbour order, and the register that
# followed the leader takes its scan input from the last of them.
set groups {}
set feeds {}
foreach inst $new_registers {
    dict lappend groups [nearest $inst $chain_peers] $inst
}
dict for {leader members} $groups {
    set follower [chain_follower $leader]
    set feed [$follower getNet]
    $follower disconnect
    set order {}
    set last $leader
    while {[llength $members]} {
        set next [nearest $last $members]
        lappend order $next
        set members [lsearch -all -inline -not -exact $members $next]
        set last $next
    }
    set previous $feed
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $follower connect $previous
    set name [[$follower getInst] getName]
    lappend feeds $feed
    puts "eco: [llength $order] registers join the chain after [$leader getName], before $name"
    puts $report "chain after [$leader getName] before $name: [join [lmap inst $order {$inst getName}] { }]"
}

# ==================================================================
# Legalize
# ==================================================================

global_connect
detailed_placement
foreach inst $start_cells {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
}
check_placement -verbose
check_supplies eco_1_cells 1

foreach inst $new_cells {
    puts $report "placed [$inst getName] [$inst getLocation]"
}
close $report

# Nets whose pins changed, for the route stage: every net of a new
# cell and every net that lost a load
set changed_nets {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend changed_nets [$net getName]
        }
    }
}
foreach name $touched_nets {
    if {[$block findNet $name] ne "NULL"} {
        lappend changed_nets $name
    }
}
foreach feed $feeds {
    lappend changed_nets [$feed getName]
}
set changed_nets [lsort -unique $changed_nets]
set list [open [setting LEVEL_DIR]/eco_1_cells.cells w]
puts $list [join [lmap inst $new_cells {$inst getName}] \n]
close $list
set list [open [setting LEVEL_DIR]/eco_1_cells.nets w]
puts $list [join $changed_nets \n]
close $list
puts "eco: [llength $new_cells] cells added, [llength $changed_nets] nets to route again"

# The design is routed, so timing waits for the route stage.
check_constraints eco_1_cells
save_stage eco_1_cells
write_figures eco_1_cells [list cells_added [llength $new_cells] cells_removed [llength $removed]]
