# ===========================================================================
# top_scan_order.tcl  Scan segments ordered by clock leaf after the tree
# ===========================================================================

# A shift path between two flops on one leaf net sees almost no skew, so
# each segment's flops are taken leaf by leaf once the tree stands, and the
# hold buffers on scan inputs that the location order needed are spared. A
# synchronizer's first stage keeps its second stage right behind it, so no
# segment ends on it. Each segment keeps its first and last flop, so the
# lockup latches stay beside the segments' ends.

# Leaf net of a flop's clock pin, and the place of the leaf's driver in um
proc leaf_key {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [list 0 0 [$net getName]]
  }
  lassign [[$driver getInst] getLocation] x y
  return [list $x $y [$net getName]]
}

# Reads the chain record of the scan stage and returns its rows
proc read_chain_record {file} {
  set channel [open $file]
  gets $channel
  set rows {}
  while {[gets $channel line] >= 0} {
    lappend rows [split $line "\t"]
  }
  close $channel
  return $rows
}

# Orders every segment of every chain and writes the new record. Returns
# the number of scan inputs that changed their source.
proc order_scan_segments {record_in record_out} {
  set block [ord::get_db_block]
  set rows [read_chain_record $record_in]
  set changed 0
  set channel [open $record_out w]
  puts $channel "chain\tposition\tinstance\tclock"
  set chain ""
  set segment {}
  foreach row $rows {
    lassign $row k old_position name root
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "Error: the chain record names $name, which the design does not hold"
      exit 1
    }
    if {[$inst findITerm SI] ne "NULL"} {
      lappend segment $inst
      continue
    }
    # A lockup latch ends the segment.
    lassign [restitch_segment $segment $inst] count order
    incr changed $count
    if {$k ne $chain} {
      set chain $k
      set position 0
    }
    foreach flop $order {
      puts $channel "$k\t$position\t[$flop getName]\t$root"
      incr position
    }
    puts $channel "$k\t$position\t$name\t$root"
    incr position
    set segment {}
  }
  close $channel
  if {[llength $segment] > 0} {
    puts "Error: the chain record ends on flops without a lockup latch"
    exit 1
  }
  return $changed
}

# The segment's source is the net on its first flop's scan input. Returns
# the number of scan inputs that changed their source, and the new order.
proc restitch_segment {flops latch} {
  if {[llength $flops] == 0} {
    return [list 0 {}]
  }
  set source [[[lindex $flops 0] findITerm SI] getNet]
  set units {}
  for {set i 0} {$i < [llength $flops]} {incr i} {
    set flop [lindex $flops $i]
    set unit [list $flop]
    if {[is_sync_first $flop] && $i + 1 < [llength $flops]} {
      incr i
      lappend unit [lindex $flops $i]
    }
    lappend units [list {*}[leaf_key $flop] $i $unit]
  }
  # The first and last units stay, beside the segment's source and its
  # latch. Between them, leaves along x, then y, each leaf's flops in their
  # former order.
  if {[llength $units] > 2} {
    set middle [lrange $units 1 end-1]
    set middle [lsort -integer -index 3 $middle]
    set middle [lsort -index 2 $middle]
    set middle [lsort -integer -index 1 $middle]
    set middle [lsort -integer -index 0 $middle]
    set units [list [lindex $units 0] {*}$middle [lindex $units end]]
  }
  set order {}
  foreach unit $units {
    lappend order {*}[lindex $unit 4]
  }
  set changed 0
  set previous $source
  foreach flop $order {
    set input [$flop findITerm SI]
    if {[$input getNet] ne $previous} {
      $input disconnect
      $input connect $previous
      incr changed
    }
    set previous [output_net $flop QN]
  }
  set input [$latch findITerm D]
  if {[$input getNet] ne $previous} {
    $input disconnect
    $input connect $previous
  }
  return [list $changed $order]
}
