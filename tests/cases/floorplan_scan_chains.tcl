# ===========================================================================
# floorplan_scan_chains.tcl  Case: chain 3 leaves without its lockup latch
# ===========================================================================

# The port's buffer stands between the latch and scan_out, so the driver is
# followed back through buffers to the latch.
set port  [$block findBTerm "scan_out\[3\]"]
set net   [$port getNet]
set latch ""
while {$latch eq ""} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    puts "Error: no lockup latch drives scan_out\[3\]"
    exit 1
  }
  if {[string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
  } else {
    set latch $driver
  }
}
set from [[$latch findITerm D] getNet]
$port disconnect
$port connect $from
