# Netlist of a placed level for the shift simulation
#
# openroad takes no script arguments, so SCAN_DB names the database and
# SCAN_NETLIST the Verilog. SCAN_STITCH = 1 stitches a database that was
# placed before the stitch joined the flow.
foreach name {SCAN_DB SCAN_NETLIST} {
  if {![info exists ::env($name)]} {
    puts "scan netlist: $name is not set"
    exit 2
  }
}
if {![file readable $::env(SCAN_DB)] || [catch {read_db $::env(SCAN_DB)}]} {
  puts "scan netlist: cannot read $::env(SCAN_DB)"
  exit 2
}

if {[info exists ::env(SCAN_STITCH)] && $::env(SCAN_STITCH) eq "1"} {
  # Settings not in the environment come from the level's config.mk.
  if {[info exists ::env(SCAN_SETTINGS)]} {
    set file [open $::env(SCAN_SETTINGS)]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*(?:export\s+)?(TEX_SCAN_CHAINS|TEX_SCAN_FIRST|TEX_SCAN_MAX_LENGTH)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] &&
          ![info exists ::env($name)]} {
        set ::env($name) $value
      }
    }
    close $file
  }
  if {[catch {source [file join [file dirname [info script]] .. scan_stitch.tcl]} message]} {
    puts $message
    exit 1
  }
  # The database is legal already, so only the port buffers and their
  # neighbours move.
  detailed_placement
  check_placement
  if {[info exists ::env(SCAN_OUT_DB)]} {
    write_db $::env(SCAN_OUT_DB)
  }
}

file mkdir [file dirname $::env(SCAN_NETLIST)]
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
