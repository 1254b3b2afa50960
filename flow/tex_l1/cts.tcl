# tex_l1 clock tree preparation, sourced before the tree is built
source $::env(TEX_ROOT)/flow/lib/macro_clocks.tcl

# The four banks and the two descriptor register files come off the clock
# here, so that the tree builder balances the top's registers alone. After
# the tree each is hung on it: a register file 50 ps ahead of its input
# registers, as a bank's SRAMs are, and a bank ahead of the top's
# registers that feed it by the bank's own clock latency, so that the
# bank's registers and the top's registers that face them are balanced.
tex_detach_macro_clocks
set masters {}
dict for {name pins} $::tex_macro_clocks {
  dict incr masters [[[[ord::get_db_block] findInst $name] getMaster] getName]
}
if {[dict get $masters tex_bank] != 4 || [dict get $masters fakeregfile_128x64] != 2 \
    || [dict size $masters] != 2} {
  error "cts: macros on the clock are $masters, 4 tex_bank and 2 fakeregfile_128x64 expected"
}

# The west strip's fence kept other logic out while the cells were
# placed. Clock buffers join no group, and the tree's leaf buffers for the
# strip's registers stand inside it, where the legalizer refuses them
# (DPL-0036, also with the region made inclusive). The placement is done,
# so the fence is removed here; later legalization moves cells only a
# little.
set block [ord::get_db_block]
set groups [$block getGroups]
set regions [$block getRegions]
if {[llength $groups] != 1 || [llength $regions] != 1} {
  error "cts: [llength $groups] groups and [llength $regions] regions, the west strip's fence expected"
}
foreach group $groups {
  odb::dbGroup_destroy $group
}
foreach region $regions {
  odb::dbRegion_destroy $region
}
