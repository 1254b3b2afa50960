# The total overflow of a global route, from the router's own report
#
# FastRoute prints a table of resources, demand and overflow per layer
# after its iterations; its last "Total" line holds the final figures. It
# writes its congestion report file only when overflow is left, so a
# missing file says nothing by itself: the figure comes from this table,
# and no table is an error.
proc tex_grt_overflow {log} {
  set overflow ""
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    error "global route: no overflow figure in the router's report"
  }
  return $overflow
}
