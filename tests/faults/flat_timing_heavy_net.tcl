# deliberate fault: the tile's instr_in[5] net with a hundred times its capacitance
set input [open build/sce_tile/final.spef]
file mkdir build/flat/fault
set output [open build/flat/fault/final.spef w]
set net ""
set section ""
while {[gets $input line] >= 0} {
    if {[regexp {^(\*\d+) instr_in\[5\]$} $line -> id]} {
        set net $id
    } elseif {[regexp {^\*D_NET (\S+)} $line -> name]} {
        set section [expr {$name eq $net ? "net" : ""}]
    } elseif {$section ne "" && [string match "\\**" $line]} {
        set section [expr {$line eq "*CAP" ? "cap" : "net"}]
    } elseif {$section eq "cap"} {
        set fields [regexp -all -inline {\S+} $line]
        set line [join [lreplace $fields end end [expr {100 * [lindex $fields end]}]] " "]
    }
    puts $output $line
}
close $input
close $output
if {$net eq ""} {
    error "build/sce_tile/final.spef has no net instr_in\[5\]"
}
