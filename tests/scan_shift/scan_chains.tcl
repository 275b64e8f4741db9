#!/usr/bin/env tclsh
# ===========================================================================
# scan_chains.tcl  Chain tables and DUT for the scan shift bench
# ===========================================================================
# Usage: tclsh scan_chains.tcl LEVEL OUT_DIR SLICE_NETLIST SLICE_CHAINS
#                              [TOP_NETLIST TOP_CHAINS]
# Every chain of the table is traced backwards through the netlist, link by
# link, and the script stops with "Error:" where the two disagree.

set scan_cell  {^SDFHx[0-9]+_ASAP7_75t_(R|L|SL)$}
set latch_cell {^DLLx[0-9]+_ASAP7_75t_(R|L|SL)$}
set buffer_cell   {^(BUF|HB)[0-9a-z]+_ASAP7_75t_(R|L|SL)$}
set inverter_cell {^(INV|CKINVDC)[0-9a-z]+_ASAP7_75t_(R|L|SL)$}
set output_pins {Y QN Q GCLK CON SN H L rd_out}

set errors 0

proc fail {text} {
  global errors
  puts "Error: $text"
  incr errors
  if {$errors >= 20} {
    puts "Error: too many errors, stopping"
    exit 1
  }
}

# ---------------------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------------------
# One flat module a file. Names are stored without the escape, so that
# "\a.b[3] " and the chain table's "a.b\[3\]" meet as "a.b[3]".
proc plain_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return [string map {"\\\[" "\[" "\\\]" "\]" "\\" ""} $text]
}

proc bus_elements {text} {
  set text [string trim $text]
  if {[string index $text 0] ne "\{"} {
    return [list [plain_name $text]]
  }
  set elements {}
  foreach element [split [string range $text 1 end-1] ","] {
    lappend elements [plain_name $element]
  }
  return $elements
}

# Fills the arrays under prefix (cell, net, driver, alias) and returns the
# module name, its ports as {name direction width} and the instances in
# order. An assign joins two nets as a buffer would.
proc read_netlist {file prefix} {
  upvar #0 ${prefix}_cell cell ${prefix}_net net ${prefix}_driver driver ${prefix}_alias alias \
           ${prefix}_ports ports ${prefix}_module module ${prefix}_instances instances
  global output_pins
  set ports {}
  set instances {}
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all -line {//.*$} $text "" text

  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [string match "wire *" $statement]} {
      continue
    }
    if {[regexp {^module\s+(\S+)} $statement -> module]} {
      continue
    }
    if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction msb lsb name]} {
      set bits [expr {$msb eq "" ? 1 : $msb - $lsb + 1}]
      lappend ports [list $name $direction $bits]
      continue
    }
    if {$statement eq "endmodule"} {
      continue
    }
    if {[regexp {^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$} $statement -> target source]} {
      set alias([plain_name $target]) [plain_name $source]
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> type instance body]} {
      continue
    }
    set instance [plain_name $instance]
    set cell($instance) $type
    lappend instances $instance
    foreach {- pin connection} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)} $body] {
      set elements [bus_elements $connection]
      set count [llength $elements]
      for {set index 0} {$index < $count} {incr index} {
        set pin_name [expr {$count == 1 ? $pin : "$pin\[[expr {$count - 1 - $index}]\]"}]
        set net_name [lindex $elements $index]
        set net($instance,$pin_name) $net_name
        if {$pin in $output_pins} {
          set driver($net_name) [list $instance $pin_name]
        }
      }
    }
  }
  return $module
}

# Slice outputs drive nets of the top, so the top's reader learns them from
# the slice's ports.
proc add_block_drivers {prefix block_type block_ports} {
  upvar #0 ${prefix}_cell cell ${prefix}_net net ${prefix}_driver driver
  foreach instance [array names cell] {
    if {$cell($instance) ne $block_type} {
      continue
    }
    foreach port $block_ports {
      lassign $port name direction bits
      if {$direction ne "output"} {
        continue
      }
      for {set bit 0} {$bit < $bits} {incr bit} {
        set pin_name [expr {$bits == 1 ? $name : "$name\[$bit\]"}]
        if {[info exists net($instance,$pin_name)]} {
          set driver($net($instance,$pin_name)) [list $instance $pin_name]
        }
      }
    }
  }
}

# Walks back from a net through buffers and inverters. Returns the source
# as {instance pin} (instance "port" for a primary input) and the number of
# inverters passed.
proc trace_back {prefix start_net} {
  upvar #0 ${prefix}_cell cell ${prefix}_net net ${prefix}_driver driver ${prefix}_alias alias
  global buffer_cell inverter_cell
  set inverters 0
  set current $start_net
  for {set depth 0} {$depth < 200} {incr depth} {
    if {[info exists alias($current)]} {
      set current $alias($current)
      continue
    }
    if {![info exists driver($current)]} {
      return [list port $current $inverters]
    }
    lassign $driver($current) instance pin
    set type $cell($instance)
    if {[regexp $buffer_cell $type]} {
      set current $net($instance,A)
    } elseif {[regexp $inverter_cell $type]} {
      set current $net($instance,A)
      incr inverters
    } else {
      return [list $instance $pin $inverters]
    }
  }
  return [list loop $start_net $inverters]
}

# The clock port that reaches a clock pin through buffers and clock gates
proc clock_root {prefix start_net} {
  upvar #0 ${prefix}_cell cell ${prefix}_net net
  set current $start_net
  for {set depth 0} {$depth < 50} {incr depth} {
    lassign [trace_back $prefix $current] instance pin inverters
    if {$instance eq "port" || $instance eq "loop"} {
      return $pin
    }
    if {[string match "ICG*" $cell($instance)] && $pin eq "GCLK"} {
      set current $net($instance,CLK)
      continue
    }
    return "$instance/$pin"
  }
  return "(too deep)"
}

# ---------------------------------------------------------------------------
# Chain table reader
# ---------------------------------------------------------------------------
# Returns a dict of chain -> list of {instance clock inverted}; inverted is
# empty where the table has no such column.
proc read_chains {file} {
  set handle [open $file]
  gets $handle header
  set columns [split $header "\t"]
  set inverted_column [lsearch $columns inverted]
  set chains [dict create]
  set rows [dict create]
  while {[gets $handle line] >= 0} {
    if {$line eq ""} {
      continue
    }
    set fields [split $line "\t"]
    lassign $fields chain position instance clock
    set inverted [expr {$inverted_column >= 0 ? [lindex $fields $inverted_column] : ""}]
    dict set rows $chain $position [list [plain_name $instance] $clock $inverted]
  }
  close $handle
  foreach chain [lsort -integer [dict keys $rows]] {
    set positions [lsort -integer [dict keys [dict get $rows $chain]]]
    if {[lindex $positions end] != [llength $positions] - 1} {
      fail "$file: chain $chain has gaps in its positions"
    }
    set elements {}
    foreach position $positions {
      lappend elements [dict get $rows $chain $position]
    }
    dict set chains $chain $elements
  }
  return $chains
}

# ---------------------------------------------------------------------------
# Chain check
# ---------------------------------------------------------------------------
# Follows one chain of the table from its first element to its last, each
# link traced back from the element's scan input. first_source is the
# {instance pin} that must feed the first element. Returns the number of
# flops and the inversion at the chain's end (the last element's output).
proc check_chain {prefix label elements first_source} {
  upvar #0 ${prefix}_cell cell ${prefix}_net net
  global scan_cell latch_cell
  set flops 0
  set inversion 0
  set expected_source $first_source
  set position 0
  foreach element $elements {
    lassign $element instance clock inverted
    if {![info exists cell($instance)]} {
      fail "$label position $position: $instance is not in the netlist"
      return {}
    }
    set type $cell($instance)
    if {[regexp $scan_cell $type]} {
      set data_pin SI
      set output_pin QN
    } elseif {[regexp $latch_cell $type]} {
      set data_pin D
      set output_pin Q
    } else {
      fail "$label position $position: $instance is a $type, neither scan flop nor latch"
      return {}
    }

    lassign [trace_back $prefix $net($instance,$data_pin)] source_instance source_pin inverters
    if {[list $source_instance $source_pin] ne $expected_source} {
      fail "$label position $position: $instance/$data_pin is fed by $source_instance/$source_pin, the table gives [join $expected_source /]"
      return {}
    }
    set inversion [expr {($inversion + $inverters) % 2}]
    if {$inverted ne "" && $inverted != $inversion} {
      fail "$label position $position: $instance receives its data with inversion $inversion, the table gives $inverted"
    }

    set root [clock_root $prefix $net($instance,CLK)]
    if {$root ne $clock} {
      fail "$label position $position: $instance is clocked from $root, the table gives $clock"
    }
    if {$data_pin eq "SI"} {
      lassign [trace_back $prefix $net($instance,SE)] enable_instance enable_pin enable_inverters
      if {$enable_instance ne "port" || $enable_pin ne "scan_en" || $enable_inverters % 2} {
        fail "$label position $position: $instance/SE comes from $enable_instance/$enable_pin, not scan_en"
      }
      incr flops
      set inversion [expr {1 - $inversion}]
    }
    set expected_source [list $instance $output_pin]
    incr position
  }
  return [list $flops $inversion $expected_source]
}

# Every scan flop of the netlist must stand in exactly one chain.
proc check_coverage {prefix chains} {
  upvar #0 ${prefix}_cell cell
  global scan_cell
  array set seen {}
  dict for {chain elements} $chains {
    foreach element $elements {
      set instance [lindex $element 0]
      if {[info exists seen($instance)]} {
        fail "$instance stands in chains $seen($instance) and $chain"
      }
      set seen($instance) $chain
    }
  }
  set missing 0
  foreach instance [array names cell] {
    if {[regexp $scan_cell $cell($instance)] && ![info exists seen($instance)]} {
      if {$missing < 5} {
        fail "scan flop $instance is on no chain"
      }
      incr missing
    }
  }
  return $missing
}

# ---------------------------------------------------------------------------
# Arguments
# ---------------------------------------------------------------------------
if {[llength $argv] ni {4 6}} {
  puts "Usage: tclsh scan_chains.tcl LEVEL OUT_DIR SLICE_NETLIST SLICE_CHAINS \[TOP_NETLIST TOP_CHAINS\]"
  exit 2
}
lassign $argv level out_dir slice_netlist slice_table top_netlist top_table
if {$level ni {smp_slice smp_top}} {
  puts "Error: LEVEL is smp_slice or smp_top, not $level"
  exit 2
}
if {$level eq "smp_top" && $top_netlist eq ""} {
  puts "Error: the top needs its netlist and chain table"
  exit 2
}

# ---------------------------------------------------------------------------
# Slice chains
# ---------------------------------------------------------------------------
set slice_name [read_netlist $slice_netlist slice]
if {$slice_name ne "smp_slice"} {
  fail "$slice_netlist holds module $slice_name, not smp_slice"
}
set slice_chains [read_chains $slice_table]
check_coverage slice $slice_chains

set chain_count [dict size $slice_chains]
array set slice_flops {}
array set slice_inversion {}
dict for {chain elements} $slice_chains {
  set result [check_chain slice "smp_slice chain $chain" $elements [list port "scan_in\[$chain\]"]]
  if {$result eq ""} {
    continue
  }
  lassign $result flops inversion last_source
  lassign [trace_back slice "scan_out\[$chain\]"] end_instance end_pin end_inverters
  if {[list $end_instance $end_pin] ne $last_source} {
    fail "smp_slice chain $chain: scan_out\[$chain\] is fed by $end_instance/$end_pin, not the chain's last element"
    continue
  }
  if {![regexp $latch_cell $slice_cell($end_instance)]} {
    fail "smp_slice chain $chain: ends on $slice_cell($end_instance), not a lockup latch"
  }
  set slice_flops($chain) $flops
  set slice_inversion($chain) [expr {($inversion + $end_inverters) % 2}]
}

# ---------------------------------------------------------------------------
# Top chains: spine segment, then slices 0 to 7
# ---------------------------------------------------------------------------
array set chain_flops {}
array set chain_inversion {}
if {$level eq "smp_slice"} {
  array set chain_flops [array get slice_flops]
  array set chain_inversion [array get slice_inversion]
  set dut_ports $slice_ports
  set dut_module smp_slice
} else {
  set top_name [read_netlist $top_netlist top]
  if {$top_name ne "smp_top"} {
    fail "$top_netlist holds module $top_name, not smp_top"
  }
  add_block_drivers top smp_slice $slice_ports
  set top_chains [read_chains $top_table]
  check_coverage top $top_chains
  if {[dict size $top_chains] != $chain_count} {
    fail "the top has [dict size $top_chains] chains, the slice $chain_count"
  }

  # Slice instances by their index in the row
  set slices {}
  foreach instance $top_instances {
    if {$top_cell($instance) eq "smp_slice"} {
      if {![regexp {g_slice\[(\d+)\]} $instance -> index]} {
        fail "slice instance $instance has no index in its name"
        continue
      }
      lappend slices [list $index $instance]
    }
  }
  set slices [lsort -integer -index 0 $slices]
  if {[llength $slices] != 8} {
    fail "the top holds [llength $slices] slices, not 8"
  }

  dict for {chain elements} $top_chains {
    set result [check_chain top "smp_top chain $chain" $elements [list port "scan_in\[$chain\]"]]
    if {$result eq ""} {
      continue
    }
    lassign $result flops inversion source
    foreach slice $slices {
      lassign $slice index instance
      set pin "scan_in\[$chain\]"
      lassign [trace_back top $top_net($instance,$pin)] source_instance source_pin inverters
      if {[list $source_instance $source_pin] ne $source} {
        fail "smp_top chain $chain: slice $index $pin is fed by $source_instance/$source_pin, not [join $source /]"
        break
      }
      set flops [expr {$flops + $slice_flops($chain)}]
      set inversion [expr {($inversion + $inverters + $slice_inversion($chain)) % 2}]
      set source [list $instance "scan_out\[$chain\]"]
    }
    lassign [trace_back top "scan_out\[$chain\]"] end_instance end_pin end_inverters
    if {[list $end_instance $end_pin] ne $source} {
      fail "smp_top chain $chain: scan_out\[$chain\] is fed by $end_instance/$end_pin, not [join $source /]"
      continue
    }
    set chain_flops($chain) $flops
    set chain_inversion($chain) [expr {($inversion + $end_inverters) % 2}]
  }
  set dut_ports $top_ports
  set dut_module smp_top
}

if {$errors > 0} {
  puts "Error: the chain table and the netlist disagree in $errors places"
  exit 1
}

# ---------------------------------------------------------------------------
# Bench include
# ---------------------------------------------------------------------------
# Inputs that the shift needs are tied to the bench's own signals, and every
# other input to 0.
set bench_inputs {
  clk        clock
  ring_clk   clock
  scan_en    scan_enable
  test_mode  test_mode
  rst_n      reset_n
  fsw_rst_n  reset_n
  ring_rst_n reset_n
  trst_n     reset_n
}
file mkdir $out_dir
set handle [open $out_dir/scan_shift_dut.svh w]
puts $handle "// ==========================================================================="
puts $handle "// scan_shift_dut.svh  Generated chain tables and DUT, do not edit"
puts $handle "// ==========================================================================="
puts $handle "// Written by tests/scan_shift/scan_chains.tcl from"
puts $handle "//   $slice_netlist"
puts $handle "//   $slice_table"
if {$level eq "smp_top"} {
  puts $handle "//   $top_netlist"
  puts $handle "//   $top_table"
}
puts $handle ""
puts $handle "localparam string LEVEL  = \"$level\";"
puts $handle "localparam int    CHAINS = $chain_count;"
set lengths {}
set inversions {}
foreach chain [lsort -integer [array names chain_flops]] {
  lappend lengths $chain_flops($chain)
  lappend inversions "1'b$chain_inversion($chain)"
}
puts $handle "localparam int    LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $handle "localparam bit    INVERT \[CHAINS\] = '{[join $inversions {, }]};"
puts $handle ""
puts $handle "$dut_module dut ("
set connections {}
foreach port $dut_ports {
  lassign $port name direction bits
  if {$name in {scan_in scan_out}} {
    lappend connections [format "  .%-14s (%s)" $name $name]
  } elseif {$direction eq "input" && [dict exists $bench_inputs $name]} {
    lappend connections [format "  .%-14s (%s)" $name [dict get $bench_inputs $name]]
  } elseif {$direction eq "input"} {
    lappend connections [format "  .%-14s ('0)" $name]
  } else {
    lappend connections [format "  .%-14s ()" $name]
  }
}
puts $handle [join $connections ",\n"]
puts $handle ");"
close $handle

puts [format "%-10s %5s %8s %9s" level chain flops inverted]
foreach chain [lsort -integer [array names chain_flops]] {
  puts [format "%-10s %5d %8d %9d" $level $chain $chain_flops($chain) $chain_inversion($chain)]
}
puts "Chains agree with the netlist: $out_dir/scan_shift_dut.svh written"
