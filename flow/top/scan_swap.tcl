# ------------------------------------------------------------------
# scan_swap.tcl  Top flops to scan flops
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
run_checks timed

open_stage [setting INPUT]

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet [setting SCAN_ENABLE]]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net [setting SCAN_ENABLE]"
}

# ==================================================================
# Swap
# ==================================================================

# Both clock domains hold rising-edge flops with QN only, and each
# scan twin keeps drive, Vt and polarity. The masters differ in pins,
# so each flop is rebuilt under its own name. SI reads the flop's own
# QN until the stitch, which keeps every SI timed and driven.
set twins {DFFHQNx1 SDFHx1  DFFHQNx2 SDFHx2  DFFHQNx3 SDFHx3}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    set cell [$master getName]
    if {[string match ICG* $cell] || [string match SDFH* $cell]} {
        continue
    }
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $cell -> kind flavour] || ![dict exists $twins $kind]} {
        lappend refused "[$inst getName] ($cell)"
        continue
    }

    set nets {}
    foreach iterm [$inst getITerms] {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $kind]_$flavour] $name]
    foreach pin {D CLK QN} {
        [$scan findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}

if {[llength $refused]} {
    puts [join [lrange $refused 0 19] \n]
    error "scan swap: [llength $refused] registers have no scan twin"
}
puts "scan swap: $swapped flops"

# ==================================================================
# Reset bypass
# ==================================================================

# Synthesis writes the test-mode bypass at each reset synchronizer's
# output as an OA222 with a consensus term, (!tm + rst)(tm + synced)
# (rst + synced), so the raw reset still reaches every register
# through the gate while test_mode is held low. The gate is rebuilt as
# an AO22 on the same nets, tm & rst | !tm & synced, which functional
# mode blocks at the gate.
set test_mode [[$block findBTerm [setting TEST_MODE]] getNet]
foreach {prefix port} [setting RESET_BYPASSES] {
    set reset [[$block findBTerm $port] getNet]
    set gate ""
    foreach iterm [$reset getITerms] {
        set inst [$iterm getInst]
        if {[string match $prefix/* [$inst getName]] && [string match OA222* [[$inst getMaster] getName]]} {
            set gate $inst
        }
    }
    if {$gate eq ""} {
        error "scan swap: no OA222 bypass of $port in $prefix"
    }
    set pins {}
    foreach pin {A1 A2 B1 B2 C1 C2 Y} {
        dict set pins $pin [[$gate findITerm $pin] getNet]
    }
    set inverted [dict get $pins A1]
    set synced   [dict get $pins B2]
    set driver   [lindex [lmap iterm [$inverted getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {[dict get $pins A2] ne $reset || [dict get $pins B1] ne $test_mode || [dict get $pins C1] ne $reset || \
        [dict get $pins C2] ne $synced || $driver eq "" || [[$driver getInst] findITerm A] eq "NULL" || \
        [[[$driver getInst] findITerm A] getNet] ne $test_mode} {
        error "scan swap: [$gate getName] is not the bypass (!tm + rst)(tm + synced)(rst + synced)"
    }
    set name [$gate getName]
    odb::dbInst_destroy $gate
    set bypass [odb::dbInst_create $block [$db findMaster [setting RESET_BYPASS_CELL]] $name]
    foreach {pin net} [list A1 $test_mode A2 $reset B1 $inverted B2 $synced Y [dict get $pins Y]] {
        [$bypass findITerm $pin] connect $net
    }
    puts "scan swap: $name rebuilt as [setting RESET_BYPASS_CELL]"
}

check_constraints scan_swap
save_stage 2_1_scan_swap
write_figures 2_1_scan_swap
