set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set pitch 1.1

# Pins alternate between met2 and met4, each on the nearest track of its layer.
proc place_row {names center y pitch} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set first [expr {$center - $pitch * ([llength $names] - 1) / 2.0}]
  set index 0
  set placed {}
  foreach name $names {
    set layer_name [expr {$index % 2 ? "met4" : "met2"}]
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    set want [expr {round(($first + $index * $pitch) * $dbu)}]
    set best {}
    foreach x [$grid getGridX] {
      if {$best eq {} || abs($x - $want) < abs($best - $want)} {
        set best $x
      }
    }
    set x [expr {$best / double($dbu)}]
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] -force_to_die_boundary
    lappend placed [list $name $layer_name $x]
    incr index
  }
  return $placed
}

proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# ENGINE PORTS
# North edge, port 0 to 15 west to east, each port's 31 signals together.
set north {}
for {set port 0} {$port < 16} {incr port} {
  lappend north "eng_valid\[$port\]" "eng_eoe\[$port\]"
  lappend north {*}[bits eng_data [expr {28 * $port}] [expr {28 * $port + 27}]]
  lappend north "eng_ready\[$port\]"
}
set order [place_row $north [expr {$die_width / 2.0}] $die_top $pitch]

# LANES, CLOCK AND RESET
# South edge middle, below the level-3 splitter, lane 0 west of lane 1.
set south {}
foreach lane {0 1} {
  if {$lane == 1} {
    lappend south clk rst_n scan_en
  }
  lappend south "lane_valid\[$lane\]" "lane_eoe\[$lane\]"
  lappend south {*}[bits lane_hit [expr {28 * $lane}] [expr {28 * $lane + 27}]]
  lappend south {*}[bits lane_span [expr {16 * $lane}] [expr {16 * $lane + 15}]]
  lappend south "lane_ready\[$lane\]"
}
lappend order {*}[place_row $south [expr {$die_width / 2.0}] $die_bottom $pitch]

# SCAN
# Each chain's two ends sit together at the south edge, in the middle of
# the quarter of the block that the chain covers.
for {set chain 0} {$chain < 4} {incr chain} {
  set x [expr {$die_width * ($chain + 0.5) / 4.0}]
  lappend order {*}[place_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] $x $die_bottom $pitch]
}

# PIN ORDER
set file [open $::env(RESULTS_DIR)/quadrant_pins.tsv w]
puts $file "port\tlayer\tx_um"
foreach pin $order {
  puts $file [join $pin "\t"]
}
close $file
