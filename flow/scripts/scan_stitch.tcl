# Chains are stitched by location. The scan flops are split by x into
# SCAN_CHAINS groups of equal count. Each chain climbs the west half of its
# group and comes back down the east half, row band by row band, so both
# ends lie at the south edge beside scan_in[k] and scan_out[k].
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set band [expr {round(20.0 * $dbu)}]
set scan_enable [[$block findBTerm scan_en] getNet]

# A chain may not end on the first stage of a synchronizer, whose output
# would then reach a port untimed, nor on a flop that drives a port already.
set no_tail {*u_reset_sync*stage1_q*}

proc can_end {flop no_tail} {
  set net [[$flop findITerm Q] getNet]
  expr {![string match $no_tail [$flop getName]] && [llength [$net getBTerms]] == 0}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Orders flops by row band, each band in the other direction to the last.
proc serpentine {flops upward band} {
  set rows [dict create]
  foreach flop $flops {
    lassign [centre $flop] x y
    dict lappend rows [expr {$y / $band}] [list $x $flop]
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set order {}
  set forward 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend order [lindex $entry 1]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdfxtp_* [[$inst getMaster] getName]]} {
    lappend flops [list [lindex [centre $inst] 0] [$inst getName] $inst]
  }
}
set flops [lsort -integer -index 0 [lsort -index 1 $flops]]
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 911 "Only $count scan flops for $chains chains"
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$count * $chain / $chains}]
  set last [expr {$count * ($chain + 1) / $chains - 1}]
  set group [lmap entry [lrange $flops $first $last] { lindex $entry 2 }]
  set half [expr {[llength $group] / 2}]
  set order [concat [serpentine [lrange $group 0 [expr {$half - 1}]] 1 $band] \
                    [serpentine [lrange $group $half end] 0 $band]]
  for {set tail [expr {[llength $order] - 1}]} {$tail >= 0} {incr tail -1} {
    if {[can_end [lindex $order $tail] $no_tail]} {
      break
    }
  }
  if {$tail < 0} {
    utl::error FLW 913 "Scan chain $chain has no flop that may end it"
  }
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

  # SCAN INPUT TO EACH FLOP
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $order {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set sce [$flop findITerm SCE]
    if {[$sce getNet] eq "NULL"} {
      $sce connect $scan_enable
    }
    set previous [[$flop findITerm Q] getNet]
  }

  # LAST FLOP TO SCAN OUTPUT
  # The RTL ties scan_out low, so its tie cell is removed first.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  if {$tied ne "NULL"} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$driver getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $tied
    }
  }

  # The port takes the chain through a buffer of its own, since the last
  # flop's output also feeds logic.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  $bterm connect $port_net
  lassign [centre [lindex $order end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 912 "Scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# The port buffers join the supplies.
global_connect
estimate_parasitics -placement
