# One corner a session: with several loaded, every view would take the slow corner's clock-to-output and hide
# hold misses at the next level.
set corner $::env(CORNER)
set views $::env(VIEWS)
read_db $::env(DB)
foreach library $::env(LIBS) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# PARASITICS
define_process_corner -ext_model_index 0 $::env(RULES)
extract_parasitics -ext_model_file $::env(RULES)
write_spef $views/hdn_top_$corner.spef
read_spef $views/hdn_top_$corner.spef

# TIMING VIEW
# Arcs count from the clock pins, so the trunk's and the trees' insertion delay is inside the model and the
# source latency is zero.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name hdn_top_$corner -cell_name hdn_top $views/hdn_top_$corner.lib
report_clock_latency > $views/hdn_top_${corner}_latency.txt

# ABSTRACT AND CONSTRAINTS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/hdn_top_raw.lef
  write_sdc $views/hdn_top.sdc
}
