# Run by the place-and-route tool with SDC_DEF, SDC_LEFS, SDC_IN, SDC_OUT,
# SDC_LIBS and, at the top, BANK_VIEWS set. Writes one mode's constraints as
# they apply to the final layout, with the port budgets resolved against its
# clock tree. The layout is read as DEF, which every layout tool writes.
foreach lib $::env(SDC_LIBS) { read_liberty $lib }
if {[info exists ::env(BANK_VIEWS)] && $::env(BANK_VIEWS) ne ""} {
  read_liberty $::env(BANK_VIEWS)/bank_SS.lib
}
foreach lef $::env(SDC_LEFS) { read_lef $lef }
read_def $::env(SDC_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_OUT)
