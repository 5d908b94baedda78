# The netlist for the equivalence check has no scan outputs, since the RTL
# ties them low and the chains drive them in the layout.
read_db $::env(DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST)
