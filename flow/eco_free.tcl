# Wire freeing and electrical counts of the ECO rounds and the closing ECO

proc free_wire {net} {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}

# Clock nets by the box of their pins, and instances in bins of 20 um, read once the changes are placed
# A kept clock wire beside a moved or new cell left pins of unchanged cells there without an access point
# (DRT-1231, runs flow6 and flow10), so the clock nets around each change lose their wires as well.
set bin 20000
proc index_placement {} {
  global block bins bin clock_boxes
  set clock_boxes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      lassign [[$term getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {$xs ne {}} {
      lappend clock_boxes [list $net [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
  }
  set bins {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst isPad]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" $inst
  }
}

# Nets to reroute around a point: the nets of every cell within the margin and the clock nets whose pins span it
proc free_around {x y margin} {
  global bins bin clock_boxes
  set freed 0
  for {set bx [expr {($x - $margin) / $bin}]} {$bx <= ($x + $margin) / $bin} {incr bx} {
    for {set by [expr {($y - $margin) / $bin}]} {$by <= ($y + $margin) / $bin} {incr by} {
      if {![dict exists $bins $bx,$by]} {
        continue
      }
      foreach inst [dict get $bins $bx,$by] {
        lassign [$inst getLocation] ix iy
        if {abs($ix - $x) <= $margin && abs($iy - $y) <= $margin} {
          foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL"} {
              incr freed [free_wire [$term getNet]]
            }
          }
        }
      }
    }
  }
  foreach entry $clock_boxes {
    lassign $entry net x0 y0 x1 y1
    if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} {
      incr freed [free_wire $net]
    }
  }
  return $freed
}

# Slew and capacitance misses, without the ports and pad pins that face the board's loads
proc electrical_misses {check} {
  tee -variable report -quiet [list report_check_types $check -violators]
  set misses 0
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin] && [string first / $pin] > 0 \
        && ![string match u_pad_* $pin]} {
      incr misses
    }
  }
  return $misses
}

