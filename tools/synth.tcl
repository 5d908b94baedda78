# SETTINGS FROM THE MAKE INCLUDE
set top      $env(SYNTH_TOP)
set netlist  $env(SYNTH_NETLIST)
set reports  $env(SYNTH_REPORTS)
set stages   $env(SYNTH_STAGES)
set platform $env(PLATFORM_DIR)
set cells    $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# The slow corner sets the units, and macro views come last.
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib $env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}

# CELLS
# Only plain D flops are mapped, so that the scan swap has one replacement
# for each size. Probe and low-power cells stay out, as in the platform.
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__edfx* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__dfr* sky130_fd_sc_hd__dfs* sky130_fd_sc_hd__dfb* sky130_fd_sc_hd__dl*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# RTL
read_rtl -top $top -unit_per_file {*}$env(SYNTH_RTL)
foreach macro $env(SYNTH_MACROS) {
  read_rtl -blackbox $macro
}

# STRUCTURE
# Modules are kept with optimisation across their borders, so cells carry
# their module path into the flat netlist and the layout.
set_keep_hierarchy -all -across

# Registers pair one to one with the RTL and store its polarity, for the
# equivalence check and the sign-off register check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff -read_dir [file dirname $env(SYNTH_SDC)] $env(SYNTH_SDC)

# Every clock gate wrapper stays whole, also one whose enable is constant.
set gates {}
foreach module [get_cells -hierarchical -filter "is_hierarchical == true"] {
  if {[get_property $module ref_name] eq "hdn_clock_gate"} {
    lappend gates $module
  }
}
if {[llength $gates]} {
  set_dont_touch $gates
}

# BUILD
synthesize -stages $stages

# RESULTS
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_register_record -flat $reports/synth_registers.tsv
write_netlist -flat -paths $netlist
