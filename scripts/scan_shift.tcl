# ------------------------------------------------------------------
# scan_shift.tcl  Scan chains of a layout, traced for simulation
# ------------------------------------------------------------------

# Follows every chain of SCAN_LAYOUT from scan_in[i] to scan_out[i]
# and writes the netlist and each chain's length and polarity into
# SCAN_OUT for the shift testbench. A chain through a hardened block
# takes that block's own chain from SCAN_BLOCK_TABLE.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "scan_shift: FAIL, $name is not set"
        exit 1
    }
    return $::env($name)
}

proc give_up {text} {
    puts "scan_shift: FAIL, $text"
    exit 1
}

# ==================================================================
# Design
# ==================================================================

set layout [setting SCAN_LAYOUT]
set out    [setting SCAN_OUT]
set expected_chains [setting SCAN_CHAIN_COUNT]
if {![file exists $layout]} {
    give_up "no layout $layout"
}
file mkdir $out

read_lef [setting TECH_LEF]
foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
    read_lef $lef
}
foreach lib [concat [setting SLOW_LIBS] [setting MACRO_LIBS]] {
    read_liberty $lib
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

# Chains of a hardened block: chain, length and inversion, one a line
set block_chains {}
if {[info exists ::env(SCAN_BLOCK_TABLE)] && $::env(SCAN_BLOCK_TABLE) ne ""} {
    set table $::env(SCAN_BLOCK_TABLE)
    if {![file exists $table]} {
        give_up "no chain table $table"
    }
    set handle [open $table]
    foreach line [split [read $handle] \n] {
        if {[string trim $line] eq "" || [string match #* $line]} {
            continue
        }
        if {![regexp {^\s*(\d+)\s+(\d+)\s+([01])\s*$} $line -> chain length inverted]} {
            give_up "cannot read '$line' in $table"
        }
        dict set block_chains $chain [list $length $inverted]
    }
    close $handle
}

# ==================================================================
# Tracing
# ==================================================================

proc passes_through {inst} {
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell eq "NULL"} {
        return ""
    }
    if {[$cell is_buffer]} {
        return buffer
    }
    if {[$cell is_inverter]} {
        return inverter
    }
    return ""
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Loads of a net behind buffers and inverters, each with the
# inversion on its way: {{iterm inverted} ...} {{port inverted} ...}
proc readers {net inverted} {
    set found {}
    set ports {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend ports [list [$bterm getName] $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set kind [passes_through $inst]
        if {$kind eq ""} {
            lappend found [list $iterm $inverted]
            continue
        }
        set output [output_of $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        lassign [readers [$output getNet] [expr {$inverted ^ ($kind eq "inverter")}]] more more_ports
        lappend found {*}$more
        lappend ports {*}$more_ports
    }
    list $found $ports
}

# A scan flop takes its chain at SI and passes it on at QN or Q. A
# hardened block takes it at scan_in[k] and gives it back at
# scan_out[k].
proc next_stage {iterm} {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
        if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
            return [list block $index]
        }
        return ""
    }
    if {$pin eq "SI"} {
        return flop
    }
    return ""
}

set faults {}
set lengths {}
set polarity {}
set chain 0
while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
    incr chain
}
set chains $chain
if {$chains != $expected_chains} {
    lappend faults "[file tail $layout] has $chains scan inputs, the level has $expected_chains chains"
}

set seen {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        lappend faults "chain $chain: scan_in\[$chain\] is open"
        lappend lengths 0
        lappend polarity 0
        continue
    }
    set inverted 0
    set length 0
    set ended 0
    while 1 {
        lassign [readers $net $inverted] found ports
        set next {}
        foreach entry $found {
            lassign $entry iterm path_inverted
            set kind [next_stage $iterm]
            if {$kind ne ""} {
                lappend next [list $iterm $path_inverted $kind]
            }
        }
        if {[llength $next] == 0} {
            set reached [lsearch -exact -inline -index 0 $ports "scan_out\[$chain\]"]
            if {$reached eq ""} {
                lappend faults "chain $chain: ends after $length flops without reaching scan_out\[$chain\]"
            } else {
                set inverted [lindex $reached 1]
                set ended 1
            }
            break
        }
        if {[llength $next] > 1} {
            lappend faults "chain $chain: forks after $length flops"
            break
        }
        lassign [lindex $next 0] iterm inverted kind
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $seen "$name/[[$iterm getMTerm] getName]"]} {
            lappend faults "chain $chain: reaches $name a second time"
            break
        }
        dict set seen "$name/[[$iterm getMTerm] getName]" $chain
        if {$kind eq "flop"} {
            set output [$inst findITerm QN]
            if {$output eq "NULL"} {
                set output [$inst findITerm Q]
            } else {
                set inverted [expr {!$inverted}]
            }
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                lappend faults "chain $chain: $name drives nothing"
                break
            }
            incr length
        } else {
            set index [lindex $kind 1]
            if {![dict exists $block_chains $index]} {
                lappend faults "chain $chain: enters $name at scan_in\[$index\], which the block table lacks"
                break
            }
            lassign [dict get $block_chains $index] inner_length inner_inverted
            set length [expr {$length + $inner_length}]
            set inverted [expr {$inverted ^ $inner_inverted}]
            set output [$inst findITerm "scan_out\[$index\]"]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                lappend faults "chain $chain: $name/scan_out\[$index\] drives nothing"
                break
            }
        }
        set net [$output getNet]
    }
    if {$ended && $length == 0} {
        lappend faults "chain $chain: holds no flop"
    }
    lappend lengths $length
    lappend polarity $inverted
}

# ==================================================================
# Chain table and netlist
# ==================================================================

set table [open $out/chains.txt w]
puts $table "# chain length inverted"
set chain 0
foreach length $lengths inverted $polarity {
    puts $table [format "%-5d %-6d %d" $chain $length $inverted]
    puts [format "chain %-3d %6d flops  %s" $chain $length [expr {$inverted ? "inverted" : "true"}]]
    incr chain
}
close $table

set header [open $out/chains.svh w]
puts $header "localparam int CHAINS = $chains;"
puts $header "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $header "localparam bit INVERTED \[CHAINS\] = '{[join $polarity {, }]};"
puts $header "localparam int LONGEST = [tcl::mathfunc::max 0 {*}$lengths];"
close $header

write_verilog $out/netlist.v

if {[llength $faults]} {
    puts [join [lmap fault $faults { string cat "FAIL $fault" }] \n]
    give_up "[llength $faults] faults in the chains of [file tail $layout]"
}
puts "scan_shift: [file tail $layout] has $chains chains of [join $lengths {, }] flops"
exit 0
