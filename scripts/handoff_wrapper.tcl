# ------------------------------------------------------------------
# handoff_wrapper.tcl  Chip stand-in around one slice instance
# ------------------------------------------------------------------

# Run as: tclsh handoff_wrapper.tcl NETLIST MODULE OUT. Writes module
# handoff_chip with the ports of MODULE in NETLIST, each tied to the
# same port of one instance u_slice, so that a timing view of MODULE
# can be read as a cell in a design of its own.

lassign $argv netlist module out
set file [open $netlist]
set text [read $file]
close $file

set start [string first "module $module " $text]
set end   [string first "endmodule" $text $start]
if {$start < 0 || $end < 0} {
    puts "handoff_wrapper: no module $module in $netlist"
    exit 1
}

set declarations {}
set names {}
foreach line [split [string range $text $start $end] \n] {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
        set width [expr {$range eq "" ? "" : "[string trim $range] "}]
        lappend declarations "  $direction $width$name;"
        lappend names $name
    }
}
if {![llength $names]} {
    puts "handoff_wrapper: $module in $netlist declares no ports"
    exit 1
}

set file [open $out w]
puts $file "module handoff_chip ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  $module u_slice ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
puts $file "endmodule"
close $file
puts "handoff_wrapper: [llength $names] ports of $module"
