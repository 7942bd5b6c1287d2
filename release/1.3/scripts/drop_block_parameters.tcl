#!/usr/bin/env tclsh
# Drops the parameter list that the synthesis front end writes on each instance
# of a hardened block. The block is built with its default parameters, and the
# timer's netlist reader takes no parameters on a cell.
# usage: drop_block_parameters.tcl NETLIST MODULE

lassign $argv netlist module
set in [open $netlist]
set text [read $in]
close $in

set pattern "(\\m$module)\\s+#\\(\\s*(?:\\.\\w+\\(\[^()\]*\\)\\s*,?\\s*)*\\)"
set dropped [regsub -all $pattern $text {\1} text]
set out [open $netlist w]
puts -nonewline $out $text
close $out
puts "$netlist: parameters dropped from $dropped instances of $module"
