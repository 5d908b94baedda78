# Every plain D flop becomes the scan flop of the same drive. The new cell
# keeps the old name, so registers still pair with the RTL by name. Its
# scan input stays open until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__dfxtp_([0-9]+)$} [[$inst getMaster] getName] -> drive]} {
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__sdfxtp_$drive]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK Q} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  $scan_flop setDoNotTouch $dont_touch
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__dfxtp_* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain != 0} {
  utl::error FLW 901 "$plain plain flops are left after the scan swap"
}
utl::info FLW 902 "Scan swap: $swapped flops now take scan_en"
