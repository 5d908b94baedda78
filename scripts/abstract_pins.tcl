# Pins of one macro in a LEF abstract, as a dict from pin name to a dict of
# direction, use and shapes. Each shape is {layer x1 y1 x2 y2} in database
# units, and each pin's shapes are sorted, so that two pins can be compared
# as lists. The macro's width and height come back under the key SIZE. A
# line that the reader does not know raises an error, so that no shape is
# lost unnoticed.
proc abstract_pins {path macro dbu} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel

  set pins {}
  set size {}
  set in_macro 0
  set section ""
  set pin ""
  set layer ""
  set number 0
  foreach line $lines {
    incr number
    set words [regexp -all -inline {[^\s;]+} $line]
    if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} {
      continue
    }
    set keyword [lindex $words 0]
    if {!$in_macro} {
      if {$keyword eq "MACRO" && [lindex $words 1] eq $macro} {
        set in_macro 1
      }
      continue
    }

    switch -- $section {
      "" {
        switch -- $keyword {
          SIZE {
            set size [list [to_dbu [lindex $words 1] $dbu] [to_dbu [lindex $words 3] $dbu]]
          }
          PIN {
            set pin [lindex $words 1]
            dict set pins $pin [dict create direction "" use SIGNAL shapes {}]
            set section pin
          }
          OBS {
            set section obs
          }
          END {
            if {[lindex $words 1] eq $macro} {
              break
            }
          }
        }
      }
      obs {
        if {$keyword eq "END"} {
          set section ""
        }
      }
      pin {
        switch -glob -- $keyword {
          DIRECTION { dict set pins $pin direction [lindex $words 1] }
          USE { dict set pins $pin use [lindex $words 1] }
          SHAPE - ANTENNA* {}
          PORT {
            set section port
            set layer ""
          }
          END {
            if {[lindex $words 1] ne $pin} {
              error "$path:$number: END [lindex $words 1] inside pin $pin"
            }
            dict set pins $pin shapes [lsort [dict get $pins $pin shapes]]
            set section ""
          }
          default { error "$path:$number: unknown pin statement $keyword" }
        }
      }
      port {
        switch -- $keyword {
          LAYER { set layer [lindex $words 1] }
          CLASS {}
          RECT {
            if {[llength $words] != 5 || $layer eq ""} {
              error "$path:$number: rectangle not read: $line"
            }
            set shape [list $layer]
            foreach value [lrange $words 1 4] {
              lappend shape [to_dbu $value $dbu]
            }
            dict with pins $pin {
              lappend shapes $shape
            }
          }
          END { set section pin }
          default { error "$path:$number: unknown port statement $keyword" }
        }
      }
    }
  }
  if {!$in_macro || ![llength $size]} {
    error "$path: no macro $macro with a size"
  }
  dict set pins SIZE $size
  return $pins
}

proc to_dbu {value dbu} {
  expr {round($value * $dbu)}
}

# Edge of the outline that a shape touches, or "inside".
proc pin_side {shape width height} {
  lassign $shape layer x1 y1 x2 y2
  if {$y2 == $height} {
    return north
  }
  if {$y1 == 0} {
    return south
  }
  if {$x1 == 0} {
    return west
  }
  if {$x2 == $width} {
    return east
  }
  return inside
}
