# Strip parameters from partition instances

# Slang hands a black box's local parameters to its instance, which the OpenROAD netlist reader
# refuses; the partitions take no parameter override, so the values are their own defaults
lassign $argv netlist
set file [open $netlist]
set text [read $file]
close $file
set count [regsub -all {\n  (aca_frontend|aca_tile) #\(\n(?:    [^\n]*\n)*?  \) (u_\w+) \(} $text "\n  \\1 \\2 (" text]
set file [open $netlist w]
puts -nonewline $file $text
close $file
puts "strip_parameters: $count partition instances in $netlist"
