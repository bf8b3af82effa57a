# ------------------------------------------------------------------
# macro_power.tcl  SRAM Liberty copy without internal power
# ------------------------------------------------------------------

# The power run adds the specification's estimate to each SRAM, and
# the placeholder's charge on every clock edge would come on top of
# it. Timing groups stay exactly as they are.
lassign $argv source copy

set file [open $source]
set text [read $file]
close $file

set kept ""
set removed 0
set at 0
while {[regexp -indices -start $at {\n[ \t]*internal_power\s*\(\s*\)\s*\{} $text group]} {
    lassign $group start open_brace
    append kept [string range $text $at [expr {$start - 1}]]
    set depth 1
    set index [expr {$open_brace + 1}]
    while {$depth > 0} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { incr depth -1 }
            ""   { error "macro_power: unbalanced internal_power group in $source" }
        }
        incr index
    }
    set at $index
    incr removed
}
append kept [string range $text $at end]

if {!$removed} {
    error "macro_power: $source has no internal_power group"
}
if {[regexp {internal_power} $kept]} {
    error "macro_power: an internal_power group of $source was not removed"
}
set file [open $copy w]
puts -nonewline $file $kept
close $file
puts "macro_power: $removed internal_power groups left out of [file tail $copy]"
