# ------------------------------------------------------------------
# vt_share.tcl  Share of SLVT cells in one level's layout
# ------------------------------------------------------------------

# Counts the standard cells of VT_LAYOUT by threshold voltage, from
# the ASAP7 name suffix (_R, _L, _SL). Taps, fill, decaps and macros
# are not counted. Exits 1 over the limit or on a cell whose flavor it
# cannot tell.

set max_slvt_share 0.32

proc give_up {text} {
    puts "vt_share: FAIL, $text"
    exit 1
}

foreach name {VT_LAYOUT TECH_LEF CELL_LEFS MACRO_LEFS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set layout $::env(VT_LAYOUT)
if {![file exists $layout]} {
    give_up "no layout $layout"
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_def $layout
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$layout holds no design"
}

# ==================================================================
# Count
# ==================================================================

set counts {R 0 L 0 SL 0}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isPhysicalOnly]
        || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
        lappend unknown "[$inst getName] ([$master getName])"
        continue
    }
    dict incr counts $flavor
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {[llength $unknown]} {
    puts [join [lrange $unknown 0 9] \n]
    give_up "[llength $unknown] cells of no known flavor in [file tail $layout]"
}
if {$total == 0} {
    give_up "[file tail $layout] holds no standard cells"
}

foreach {flavor label} {L LVT R RVT SL SLVT} {
    puts [format "%-5s %7d  %5.1f%%" $label [dict get $counts $flavor] [expr {100.0 * [dict get $counts $flavor] / $total}]]
}
set share [expr {double([dict get $counts SL]) / $total}]
if {$share > $max_slvt_share} {
    give_up [format "SLVT is %.1f%% of %d cells in %s, over %.0f%%" \
        [expr {100 * $share}] $total [file tail $layout] [expr {100 * $max_slvt_share}]]
}
puts [format "vt_share: PASS, SLVT is %.1f%% of %d cells in %s (at most %.0f%%)" \
    [expr {100 * $share}] $total [file tail $layout] [expr {100 * $max_slvt_share}]]
exit 0
