set failures 0

proc verdict {name failed detail} {
  global failures
  puts [format "PARTITION %-16s %s  %s" $name [expr {$failed ? "FAIL" : "pass"}] $detail]
  if {$failed} {
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "PARTITION FAIL $failures"
    exit 1
  }
  puts "PARTITION PASS"
  exit 0
}

# INPUTS
# DEF is the top's layout, read with the abstract that the top was built on
# (in LEFS). ABSTRACT is the partition's own abstract and PARTITION_DEF its
# final layout.
foreach name {DEF ABSTRACT PARTITION_DEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    verdict inputs 1 "no [string tolower $name] at [expr {[info exists ::env($name)] ? $::env($name) : {(unset)}}]"
    finish
  }
}
source [file join [file dirname [info script]] abstract_pins.tcl]

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# Names that differ between two pin dicts, as {missing extra different}.
proc compare_pins {expected found} {
  set missing {}
  set different {}
  dict for {name shapes} $expected {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $shapes} {
      lappend different $name
    }
  }
  set extra {}
  foreach name [dict keys $found] {
    if {![dict exists $expected $name]} {
      lappend extra $name
    }
  }
  list $missing $extra $different
}

proc describe {missing extra different} {
  set parts {}
  foreach {label names} [list missing $missing extra $extra moved $different] {
    if {[llength $names]} {
      lappend parts "[llength $names] $label ([join [lrange $names 0 3] {, }])"
    }
  }
  join $parts ", "
}

# ABSTRACT
set abstract_dict [abstract_pins $::env(ABSTRACT) hdn_quadrant $dbu]
lassign [dict get $abstract_dict SIZE] width height
dict unset abstract_dict SIZE
set abstract {}
dict for {name pin} $abstract_dict {
  dict set abstract $name [dict get $pin shapes]
}

# ABSTRACT AGAINST THE PARTITION'S LAYOUT
# Pins of the final DEF, each shape moved to its placement. Only the north
# orientation is read, since the partition's flow places every pin so.
set channel [open $::env(PARTITION_DEF)]
set layout {}
set in_pins 0
set pending {}
set name ""
set unread {}
while {[gets $channel line] >= 0} {
  if {!$in_pins} {
    if {[regexp {^PINS } $line]} {
      set in_pins 1
    }
    continue
  }
  if {[regexp {^END PINS} $line]} {
    break
  }
  if {[regexp {^\s*- (\S+) } $line -> name]} {
    set name [string map {\\ ""} $name]
    dict set layout $name {}
    set pending {}
  }
  foreach {all layer x1 y1 x2 y2} [regexp -all -inline {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line] {
    lappend pending [list $layer $x1 $y1 $x2 $y2]
  }
  if {[regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
    if {$orient ne "N"} {
      lappend unread "$name ($orient)"
    }
    foreach shape $pending {
      lassign $shape layer x1 y1 x2 y2
      dict lappend layout $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
    set pending {}
  }
}
close $channel
dict for {name shapes} $layout {
  dict set layout $name [lsort $shapes]
}
lassign [compare_pins $abstract $layout] missing extra different
set detail "[dict size $abstract] pins in the abstract, [dict size $layout] in the partition's layout"
if {[llength $missing] + [llength $extra] + [llength $different]} {
  append detail ", " [describe $missing $extra $different]
}
if {[llength $unread]} {
  append detail ", not in north orientation: [lrange $unread 0 3]"
}
verdict abstract [expr {[llength $missing] + [llength $extra] + [llength $different] + [llength $unread] > 0 || ![dict size $layout]}] \
  $detail

# COPIES IN THE TOP
# Every copy's pin shapes, taken from the top's layout and moved to the
# copy's lower-left corner, must equal the abstract's.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hdn_quadrant"} {
    dict set partitions [$inst getName] $inst
  }
}
set expected_names {u_quadrant_0 u_quadrant_1 u_quadrant_2 u_quadrant_3}
verdict instances [expr {[lsort [dict keys $partitions]] ne $expected_names}] \
  "[dict size $partitions] instances of hdn_quadrant: [lsort [dict keys $partitions]]"

set matching 0
foreach instance [lsort [dict keys $partitions]] {
  set inst [dict get $partitions $instance]
  set origin_x [[$inst getBBox] xMin]
  set origin_y [[$inst getBBox] yMin]
  set copy {}
  foreach iterm [$inst getITerms] {
    set shapes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list [$layer getName] [expr {[$rect xMin] - $origin_x}] [expr {[$rect yMin] - $origin_y}] \
        [expr {[$rect xMax] - $origin_x}] [expr {[$rect yMax] - $origin_y}]]
    }
    dict set copy [[$iterm getMTerm] getName] [lsort $shapes]
  }
  lassign [compare_pins $abstract $copy] missing extra different
  set failed [expr {[llength $missing] + [llength $extra] + [llength $different] > 0 || [$inst getOrient] ne "R0"}]
  if {!$failed} {
    incr matching
  }
  verdict $instance $failed "[$inst getOrient] at ([microns $origin_x], [microns $origin_y]), [dict size $copy] pins,\
    [expr {$failed ? [describe $missing $extra $different] : "as in the abstract"}]"
}
verdict copies [expr {$matching != [llength $expected_names]}] "$matching of [llength $expected_names] copies have the abstract's pins"

# ENGINE PINS ABOVE THEIR PARTITION PINS
# Top engine port t is port t mod 16 of u_quadrant_(t / 16). The top pin
# must be on the partition pin's layer, with the same west and east edges,
# and lie above it.
proc port_of {name} {
  if {[regexp {^eng_(valid|eoe|ready)\[(\d+)\]$} $name -> kind index]} {
    return [list [expr {$index / 16}] "eng_$kind\[[expr {$index % 16}]\]"]
  }
  if {[regexp {^eng_data\[(\d+)\]$} $name -> index]} {
    return [list [expr {$index / 448}] "eng_data\[[expr {$index % 448}]\]"]
  }
  return {}
}

set engine 0
set misplaced {}
set served {}
foreach bterm [$block getBTerms] {
  set port [port_of [$bterm getName]]
  if {![llength $port]} {
    continue
  }
  incr engine
  lassign $port copy local
  set instance u_quadrant_$copy
  set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
  if {![dict exists $partitions $instance] || [llength $boxes] != 1} {
    lappend misplaced "[$bterm getName] ([llength $boxes] shapes, $instance)"
    continue
  }
  set iterm [[dict get $partitions $instance] findITerm $local]
  if {$iterm eq "NULL" || [llength [$iterm getGeometries]] != 1} {
    lappend misplaced "[$bterm getName] (no single shape at $instance/$local)"
    continue
  }
  dict set served $instance/$local 1
  set top [lindex $boxes 0]
  lassign [lindex [$iterm getGeometries] 0] layer rect
  if {[[$top getTechLayer] getName] ne [$layer getName] || [$top xMin] != [$rect xMin] || [$top xMax] != [$rect xMax]
      || [$top yMin] < [$rect yMax]} {
    lappend misplaced [format "%s %s x %s to %s over %s/%s %s x %s to %s" [$bterm getName] [[$top getTechLayer] getName] \
      [microns [$top xMin]] [microns [$top xMax]] $instance $local [$layer getName] [microns [$rect xMin]] [microns [$rect xMax]]]
  }
}
set unserved {}
dict for {instance inst} $partitions {
  foreach iterm [$inst getITerms] {
    set local [[$iterm getMTerm] getName]
    if {[string match eng_* $local] && ![dict exists $served $instance/$local]} {
      lappend unserved $instance/$local
    }
  }
}
verdict engine_count [expr {$engine != 1984 || [llength $unserved] > 0}] \
  [string trim "$engine top engine pins of 1984, partition engine pins without a top pin: [llength $unserved] [lrange $unserved 0 3]"]
verdict engine_above [expr {[llength $misplaced] > 0}] \
  [string trim "top engine pins off the layer or edges of their partition pin, or not above it: [llength $misplaced] [lrange $misplaced 0 1]"]

# FEED RUNS
# For the record, not judged: where the feed stage of each quadrant lane
# stands against the lane pins that it drives. Feed f drives lane f mod 2 of
# u_quadrant_(f / 2).
proc lane_of {name} {
  if {[regexp {^lane_(valid|eoe|ready)\[(\d+)\]$} $name -> kind index]} {
    return $index
  }
  if {[regexp {^lane_hit\[(\d+)\]$} $name -> index]} {
    return [expr {$index / 28}]
  }
  if {[regexp {^lane_span\[(\d+)\]$} $name -> index]} {
    return [expr {$index / 16}]
  }
  return ""
}

set feeds {}
foreach inst [$block getInsts] {
  if {[regexp {^gen_feed\\?\[(\d)\\?\]\.u_feed\.} [$inst getName] -> feed]} {
    set box [$inst getBBox]
    dict lappend feeds $feed [list [$box xCenter] [$box yCenter]]
  }
}
foreach feed [lsort -integer [dict keys $feeds]] {
  set instance u_quadrant_[expr {$feed / 2}]
  set lane [expr {$feed % 2}]
  set points [dict get $feeds $feed]
  set feed_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
  set feed_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
  set pins_x {}
  if {[dict exists $partitions $instance]} {
    foreach iterm [[dict get $partitions $instance] getITerms] {
      if {[lane_of [[$iterm getMTerm] getName]] eq $lane} {
        lappend pins_x [[$iterm getBBox] xCenter]
      }
    }
  }
  if {![llength $pins_x]} {
    verdict "feed $feed" 1 "no lane $lane pins on $instance"
    continue
  }
  set pin_x [expr {[tcl::mathop::+ {*}$pins_x] / double([llength $pins_x])}]
  set pin_y [[[dict get $partitions $instance] getBBox] yMin]
  puts [format "PARTITION %-16s info  %d cells centred at (%s, %s), %s um from the centre of %s lane %d pins at (%s, %s)" \
    "feed $feed" [llength $points] [microns $feed_x] [microns $feed_y] \
    [microns [expr {abs($feed_x - $pin_x) + abs($feed_y - $pin_y)}]] $instance $lane [microns $pin_x] [microns $pin_y]]
}

finish
