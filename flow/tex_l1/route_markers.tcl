# Violations that detailed routing left, read from its report
#
# tex_route_marker_nets returns the number of violations in the report
# and a dict of the signal and supply nets that they name. A missing
# report, an unparsed line or a net that the database lacks stops the
# caller.
proc tex_route_marker_nets {block path} {
  if {![file readable $path]} {
    error "route_markers: no route violation report $path"
  }
  set markers 0
  set nets {}
  set report [open $path]
  set lines [split [read $report] "\n"]
  close $report
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string match "bbox = *" $line]} {
      continue
    }
    if {[string match "violation type:*" $line]} {
      incr markers
      continue
    }
    if {![string match "srcs:*" $line]} {
      error "route_markers: unparsed line in $path: $line"
    }
    foreach source [split [string range $line 5 end]] {
      if {[string match "net:*" $source]} {
        set net [$block findNet [string range $source 4 end]]
        if {$net eq "NULL"} {
          error "route_markers: $path names net [string range $source 4 end], which the database lacks"
        }
        dict set nets [$net getName] $net
      } elseif {$source ne "" && ![string match "inst:*" $source] && $source ne "obstruction:"} {
        error "route_markers: unparsed source '$source' in $path"
      }
    }
  }
  return [list $markers $nets]
}
