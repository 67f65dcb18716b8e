# Netlist copy for the equivalence check

lassign $argv source target
set names [lrange $argv 2 end]

# Read the netlist
set file [open $source]
set text [read $file]
close $file

# Take each name off the top module's port list and declare it as a wire
foreach name $names {
    if {![regexp -indices "module\\s+bse\\s*\\((\[^;\]*)\\);" $text -> list]} {
        error "$source: no port list of module bse"
    }
    set ports [string range $text {*}$list]
    set kept [lmap port [split $ports ,] { if {[string trim $port] eq $name} continue; set port }]
    if {[llength $kept] == [llength [split $ports ,]]} {
        error "$source: port $name is not in the port list"
    }
    set text [string replace $text {*}$list [join $kept ,]]
    if {![regsub "\\moutput(\\s+\\\[\[0-9\]+:\[0-9\]+\\\])?\\s+$name\\s*;" $text "wire\\1 $name;" text]} {
        error "$source: no output declaration of $name"
    }
}

# Drop the tap, fill and decap cells, which have no Liberty view
regsub -all -line {^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\);\n} $text {} text

# Write the copy
set file [open $target w]
puts -nonewline $file $text
close $file
