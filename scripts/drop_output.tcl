# ----------------------------------------------------------------------------
# drop_output.tcl : netlist copy with one output port made a wire
# ----------------------------------------------------------------------------
# Usage: tclsh scripts/drop_output.tcl IN.v OUT.v PORT
#
# The equivalence check compares functional outputs only, and the scan chain
# outputs exist only in the stitched netlist.

lassign $argv in_file out_file port

set handle [open $in_file]
set text [read $handle]
close $handle

set pattern [string map {. \\.} $port]
set count [regsub -all "(\n\\s*)output(\\s+\\\[\[^\]\]+\\\])?\\s+\\\\?${pattern}\\s*;" $text "\\1wire\\2 $port;" text]
if {$count != 1} {
    puts stderr "drop_output: found $count declarations of output $port"
    exit 1
}
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> ports]} {
    puts stderr "drop_output: no module header in $in_file"
    exit 1
}
lassign $ports first last
set names {}
foreach name [split [string range $text $first $last] ","] {
    set name [string trim $name]
    if {$name ne $port && $name ne "\\$port"} {
        lappend names $name
    }
}
set text [string replace $text $first $last "\n    [join $names ",\n    "]"]

set handle [open $out_file w]
puts -nonewline $handle $text
close $handle
