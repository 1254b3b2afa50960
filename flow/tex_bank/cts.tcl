# tex_bank clock tree preparation, sourced before the tree is built
source $::env(TEX_ROOT)/flow/lib/macro_clocks.tcl

# The two data SRAMs, the parity SRAM and both queue register files come
# off the clock here and are hung on the register tree after it is built.
tex_detach_macro_clocks
if {[dict size $::tex_macro_clocks] != 5} {
  error "cts: [dict size $::tex_macro_clocks] macros on the clock, 5 expected"
}
