# Holds a placed database and its flow settings to a level's layout targets.
# DB names an .odb, or DEF a .def with its LEF files in LEFS; TARGETS and
# CONFIG name the targets file and the flow settings.
if {[info exists ::env(DEF)]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
} else {
  read_db $::env(DB)
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# TARGETS
set targets {}
set file [open $::env(TARGETS)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  dict lappend targets [lindex $line 0] [lrange $line 1 end]
}
close $file

set failures 0
proc verdict {name failed detail} {
  global failures
  puts [format "LAYOUT %-14s %s  %s" $name [expr {$failed ? "FAIL" : "pass"}] $detail]
  if {$failed} {
    incr failures
  }
}

proc target {key} {
  global targets
  if {![dict exists $targets $key]} {
    verdict $key 1 "no target in $::env(TARGETS)"
    return {}
  }
  return [dict get $targets $key]
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# OUTLINE
set die [$block getDieArea]
lassign [lindex [target die] 0] width height
set failed [expr {abs([um [$die dx]] - $width) > 0.005 || abs([um [$die dy]] - $height) > 0.005}]
verdict die $failed [format "%.2f x %.2f um against %s x %s" [um [$die dx]] [um [$die dy]] $width $height]

# UTILIZATION
# Standard cells, taps and fill over the core, less macros and their halos.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
lassign [lindex [target utilization] 0] low high
verdict utilization [expr {$utilization < $low || $utilization > $high}] \
  [format "%.3f against %s to %s" $utilization $low $high]

# KEEP-OUTS
foreach box [target keepout] {
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
  set inside {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set bbox [$inst getBBox]
    if {[$bbox xMin] < $x1 && [$bbox xMax] > $x0 && [$bbox yMin] < $y1 && [$bbox yMax] > $y0} {
      lappend inside [$inst getName]
    }
  }
  verdict keepout [expr {[llength $inside] > 0}] "{$box}: [llength $inside] cells [lrange $inside 0 2]"
}

# PINS
proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set claimed {}
foreach rule [target pins] {
  lassign $rule edge layers patterns
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    incr count
    dict set claimed $name 1
    set pins [$bterm getBPins]
    set layer [expr {[llength $pins] ? [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] : "NULL"}]
    if {[llength $pins] == 0 || [edge_of $bterm] ne $edge || $layer eq "NULL" || [$layer getName] ni $layers} {
      lappend wrong $name
    }
  }
  verdict pins_$edge [expr {[llength $wrong] > 0 || $count == 0}] \
    "$count pins on $layers, wrong: [llength $wrong] [lrange $wrong 0 3]"
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $claimed [$bterm getName]]} {
    lappend unplaced [$bterm getName]
  }
}
verdict pins_other [expr {[llength $unplaced] > 0}] "ports that no rule places: [llength $unplaced] [lrange $unplaced 0 3]"

# MACROS
set wrong {}
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr count
  set allowed 0
  foreach rule [target macro] {
    lassign $rule pattern orients
    if {[string match $pattern [$inst getName]] && [$inst getOrient] in $orients} {
      set allowed 1
    }
  }
  if {!$allowed} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
verdict macros [expr {[llength $wrong] > 0}] "$count macros, wrong orientation: $wrong"

# SCAN CHAINS
# Each chain is followed back from scan_out[k], through buffers and scan
# inputs, to scan_in[k]. Every scan flop must lie on exactly one chain.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}
set chains [lindex [target scan_chains] 0 0]
set no_tail [lindex [target scan_no_tail] 0 0]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL" || $out eq "NULL" || [$bterm getNet] eq "NULL"} {
    verdict scan_chain_$chain 1 "no scan_in\[$chain\] or scan_out\[$chain\] port"
    lappend lengths 0
    continue
  }
  set net [$out getNet]
  set length 0
  set last ""
  set problem ""
  while {$net ne "NULL"} {
    if {[lsearch -exact [lmap term [$net getBTerms] { $term getName }] "scan_in\[$chain\]"] >= 0} {
      break
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      set problem "net [$net getName] has no driver"
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && [[$source getMTerm] getName] eq "Q"} {
      set name [$inst getName]
      if {[dict get $scan_flops $name]} {
        set problem "$name is met twice"
        break
      }
      if {$length == 0} {
        set last $name
      }
      dict set scan_flops $name 1
      incr length
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master]} {
      set net [input_net $inst]
    } else {
      set problem "[$inst getName] ($master) on the chain"
      break
    }
  }
  if {$net eq "NULL" && $problem eq ""} {
    set problem "open chain"
  }
  if {$problem eq "" && [string match $no_tail $last]} {
    set problem "ends on $last"
  }
  verdict scan_chain_$chain [expr {$problem ne "" || $length == 0}] "$length flops $problem"
  lappend lengths $length
}
set stray [llength [lsearch -all [dict values $scan_flops] 0]]
verdict scan_flops [expr {$stray > 0}] "[dict size $scan_flops] scan flops, $stray on no chain"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set limit [lindex [target scan_balance] 0 0]
verdict scan_balance [expr {$shortest == 0 || $longest > $limit * $shortest}] \
  "chains of $shortest to $longest flops, at most $limit times apart"

# ROUTING LAYERS
# The flow settings name the routing layers, and no pin or supply wire
# lies above the top routing layer.
set settings {}
set file [open $::env(CONFIG)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(\S+)} $line -> key value]} {
    dict set settings $key $value
  }
}
close $file
lassign [lindex [target routing] 0] bottom top
set low [expr {[dict exists $settings MIN_ROUTING_LAYER] ? [dict get $settings MIN_ROUTING_LAYER] : ""}]
set high [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : ""}]
verdict routing_layers [expr {$low ne $bottom || $high ne $top}] "settings $low to $high against $bottom to $top"

set tech [ord::get_db_tech]
set ceiling [[$tech findLayer $top] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $ceiling} {
        lappend above [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        set layer [[$box getBlockVia] getTopLayer]
      }
      if {[$layer getRoutingLevel] > $ceiling} {
        lappend above [$net getName]
      }
    }
  }
}
verdict layer_ceiling [expr {[llength $above] > 0}] "shapes above $top: [llength $above] [lrange [lsort -unique $above] 0 3]"

set supply_layers [lindex [target supply_pins] 0]
set wrong {}
foreach name {VPWR VGND} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    lappend wrong "$name none"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $supply_layers} {
        lappend wrong "$name [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict supply_pins [expr {[llength $wrong] > 0}] "on $supply_layers, wrong: [lsort -unique $wrong]"

if {$failures > 0} {
  puts "LAYOUT FAIL $failures targets missed"
  exit 1
}
puts "LAYOUT PASS"
