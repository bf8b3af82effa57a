# ------------------------------------------------------------------
# scan_swap.tcl  Flops to scan flops
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
run_checks timed

open_stage [setting INPUT]

set db    [ord::get_db]
set block [ord::get_db_block]

# ==================================================================
# Swap
# ==================================================================

# Each flop is rebuilt as the scan flop of the same drive and Vt under
# its own name (the masters differ in pins, so swapMaster refuses).
# The ASAP7 scan flops have QN only, like the flops that synthesis was
# allowed, so no logic changes polarity. SE joins scan_en at once; SI
# loops back to the flop's own QN until the chains are stitched after
# placement, which keeps every SI timed. The bank has rising-edge
# flops only, so any other register stops the stage.
set twins {DFFHQNx1 SDFHx1  DFFHQNx2 SDFHx2  DFFHQNx3 SDFHx3}
set scan_enable [$block findNet [setting SCAN_ENABLE]]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net [setting SCAN_ENABLE]"
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $name -> kind suffix] || ![dict exists $twins $kind]} {
        if {![string match SDF* $name] && ![string match ICG* $name]} {
            lappend refused "[$inst getName] ($name)"
        }
        continue
    }
    set twin [$db findMaster [dict get $twins $kind]_$suffix]

    set nets {}
    foreach iterm [$inst getITerms] {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $inst_name]
    foreach pin {D CLK QN} {
        [$scan findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}

if {[llength $refused]} {
    puts [join [lrange $refused 0 19] \n]
    error "scan swap: [llength $refused] registers have no scan twin in the chains"
}
puts "scan swap: $swapped flops"

check_constraints scan_swap
save_stage 3_scan_swap
write_figures 3_scan_swap
