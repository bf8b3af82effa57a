# ------------------------------------------------------------------
# eqcheck_netlist.tcl  Netlist copy without scan outputs
# ------------------------------------------------------------------

# eqcheck compares the scan-inserted netlist in functional mode only,
# so the scan outputs, which the RTL ties low, come off this copy as
# they come off the reference. Taps and other cells without logic go.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_db $::env(EQCHECK_LAYOUT)

set block [ord::get_db_block]
foreach port $::env(EQCHECK_REMOVED_PORTS) {
    set bits [lmap bterm [$block getBTerms] {
        set name [$bterm getName]
        expr {$name eq $port || [string match "$port\\\[*" $name] ? $bterm : [continue]}
    }]
    if {![llength $bits]} {
        error "eqcheck_netlist: no port $port"
    }
    foreach bterm $bits {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $::env(EQCHECK_PHYSICAL_CELLS) $::env(EQCHECK_NETLIST)
