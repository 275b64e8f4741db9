#!/usr/bin/env tclsh
# ===========================================================================
# swap_links.tcl  Netlist copy with two scan links crossed
# ===========================================================================
# Usage: tclsh swap_links.tcl NETLIST CHAINS OUT CHAIN_A CHAIN_B
# The middle flops of the two chains exchange their scan inputs, so each
# chain goes on in the other from there.

lassign $argv netlist table out chain_a chain_b
if {$chain_b eq ""} {
  puts "Usage: tclsh swap_links.tcl NETLIST CHAINS OUT CHAIN_A CHAIN_B"
  exit 2
}

# The middle row of each chain, by the table's own positions
set handle [open $table]
gets $handle
array set length {}
array set rows {}
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] chain position instance
  set rows($chain,$position) $instance
  if {![info exists length($chain)] || $position >= $length($chain)} {
    set length($chain) [expr {$position + 1}]
  }
}
close $handle

set handle [open $netlist]
set text [read $handle]
close $handle

# Start and end of the scan input net in the instance's statement
proc scan_input {text instance} {
  set plain [string map {"\\\[" "\[" "\\\]" "\]"} $instance]
  set start [string first " \\$plain " $text]
  if {$start < 0} {
    set start [string first " $plain (" $text]
  }
  if {$start < 0} {
    puts "Error: $plain is not in the netlist"
    exit 1
  }
  set end [string first ";" $text $start]
  set pin [string first ".SI(" $text $start]
  if {$pin < 0 || $pin > $end} {
    puts "Error: $plain has no scan input"
    exit 1
  }
  set first [expr {$pin + 4}]
  set last  [expr {[string first ")" $text $first] - 1}]
  return [list $first $last]
}

set swaps {}
foreach chain [list $chain_a $chain_b] {
  if {![info exists length($chain)]} {
    puts "Error: $table has no chain $chain"
    exit 1
  }
  set position [expr {$length($chain) / 2}]
  set instance $rows($chain,$position)
  lassign [scan_input $text $instance] first last
  lappend swaps [list $chain $position $instance $first $last [string range $text $first $last]]
}

# The later span is replaced first, so that the earlier one keeps its place
set swaps [lsort -integer -decreasing -index 3 $swaps]
lassign [lindex $swaps 0] - - - first_0 last_0 net_0
lassign [lindex $swaps 1] - - - first_1 last_1 net_1
set text [string replace $text $first_0 $last_0 $net_1]
set text [string replace $text $first_1 $last_1 $net_0]

set handle [open $out w]
puts -nonewline $handle $text
close $handle

foreach swap [lsort -integer -index 0 $swaps] {
  lassign $swap chain position instance
  puts "swapped $chain $position $instance"
}
