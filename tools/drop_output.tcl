lassign $argv port source target

set channel [open $source]
set text [read $channel]
close $channel

# The port leaves the module header and its declaration becomes a wire, so
# the cells that drove it stay connected to a net of the same name.
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> ports]} {
    puts stderr "drop_output: no module header in $source"
    exit 1
}
set names [lmap name [split [string range $text {*}$ports] ,] {string trim $name}]
set kept [lsearch -all -inline -not -exact $names $port]
set text [string replace $text {*}$ports [join $kept ", "]]
set declared [regsub "\\moutput\\s+(\\\[\[^\]\]*\\\]\\s*)?${port}\\s*;" $text "wire \\1${port};" text]
if {[llength $kept] != [llength $names] - 1 || $declared != 1} {
    puts stderr "drop_output: $port is not an output of the top in $source"
    exit 1
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
