read_db $::env(DB)
foreach library $::env(LIBS) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The timing views are written with no source latency, so their constraints
# say so too.
if {$::env(MODE) eq "view"} {
  set_clock_latency -source 0 [all_clocks]
}
write_sdc $::env(OUTPUT)
