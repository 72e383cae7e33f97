# SCAN FLOPS
# Every flop takes its scan twin before the power grid is built, because
# scan_replace crashes on IHP once the grid exists.
scan_replace

# SCAN ENABLE
# The enable is wired now, so that placement buffers its full fanout. The scan
# data inputs stay open until the chains are stitched.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_sdf} $master]} {
    [$inst findITerm SCE] connect $scan_enable
    incr flops
  } elseif {[regexp {^sg13g2_df} $master]} {
    lappend plain [$inst getName]
  }
}
if {$plain ne ""} {
  error "[llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}
puts "scan: $flops scan flops, enable on [$scan_enable getName]"
