# Clock trees: root gates at the pad, tree build, fanout splits, leaf groups, ts_tx trunk
set corners {slow fast}
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/constraints.tcl
read_db $::env(FLOW_OUT)/place.odb
set_dont_use $dont_use
read_constraints flow
source $::env(FLOW_DIR)/parasitics.tcl
set block [ord::get_db_block]

# Nets between the ports and their pads are never buffered: a buffer there would stand outside the pad.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net ne "NULL" && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}

# SRAM clock pins leave the tree for now
# The tree builder would balance them with the flops, but the SRAMs need their clock ahead of their pin flops.
set memories {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set clock_net [[$inst findITerm A_CLK] getNet]
  foreach pin {A_CLK A_BIST_CLK} {
    [$inst findITerm $pin] disconnect
  }
  lappend memories $inst $clock_net
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Root gates at the clock pad
# The side gates (or, in older netlists, the one core gate) close whole subtrees, so the free trunk should end
# right at them. The gates and the flops that drive their enables go to the core's edge in front of the core_clk
# pad, side by side, where the tree starts.
set root_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core/u_([a-z]+_side|core)_gate/u_cell$} [$inst getName]]} {
    lappend root_gates $inst
  }
}
set root_gate_names [lmap gate $root_gates {$gate getName}]
if {[llength $root_gates] > 0} {
  set pad_box [[$block findInst u_pad_core_clk] getBBox]
  set core_box [$block getCoreArea]
  set x0 [expr {([$pad_box xMin] + [$pad_box xMax]) / 2 - ([llength $root_gates] - 1) * 10000}]
  set y [$core_box yMin]
  set pad_net [[[lindex $root_gates 0] findITerm CLK] getNet]
  foreach gate $root_gates {
    set x [expr {$x0 + 20000 * [lsearch $root_gates $gate]}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    # The enable comes from its flop, or through the OR that opens every side for BIST
    foreach term [[[$gate findITerm GATE] getNet] getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set driver [$term getInst]
      set drivers [list $driver]
      if {![string match sg13g2_sdf* [[$driver getMaster] getName]]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            foreach source [[$input getNet] getITerms] {
              if {[$source isOutputSignal] && [string match sg13g2_sdf* [[[$source getInst] getMaster] getName]]
                  && [load_count [$input getNet]] == 1} {
                lappend drivers [$source getInst]
              }
            }
          }
        }
      }
      set row 1
      foreach inst $drivers {
        $inst setLocation $x [expr {$y + 3780 * $row}]
        $inst setPlacementStatus PLACED
        incr row
      }
    }
  }

  # Everything else on the pad's net moves behind a buffer of its own, so that the tree builder puts the free tree
  # below that buffer and the root gates stay right at the pad.
  set free_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] core_clk_free_root]
  set free_net [odb::dbNet_create $block core_clk_free]
  $free_net setSigType CLOCK
  foreach term [$pad_net getITerms] {
    if {[$term isInputSignal] && [[$term getInst] getName] ni $root_gate_names} {
      $term disconnect
      $term connect $free_net
    }
  }
  [$free_root findITerm A] connect $pad_net
  [$free_root findITerm X] connect $free_net
  $free_root setLocation [expr {$x0 - 20000}] $y
  $free_root setPlacementStatus PLACED
  # Each root gate drives its subtree through a buf_8 right beside it, so that the gate sees one short net and the
  # tree builder balances the subtree below the buffer. Driven straight from the gate, the subtree's first
  # buffers stood about 1.2 mm into the core: the network side gate saw 439.5 fF against sg13g2_slgcp_1's 300 fF,
  # and those buffers 2.81 ns of input slew (release run 6). The buffer toggles only while its gate is open.
  set gate_width [[[lindex $root_gates 0] getMaster] getWidth]
  foreach gate $root_gates {
    set side core
    regexp {^u_core/u_([a-z]+)_side_gate/u_cell$} [$gate getName] -> side
    set gated_net [[$gate findITerm GCLK] getNet]
    set drive [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] core_clk_${side}_root]
    set subtree [odb::dbNet_create $block core_clk_${side}_subtree]
    $subtree setSigType CLOCK
    foreach term [$gated_net getITerms] {
      if {[$term isInputSignal]} {
        $term disconnect
        $term connect $subtree
      }
    }
    [$drive findITerm A] connect $gated_net
    [$drive findITerm X] connect $subtree
    lassign [$gate getLocation] gx gy
    $drive setLocation [expr {$gx + $gate_width + 480}] $gy
    $drive setPlacementStatus PLACED
  }
  detailed_placement
  # The tree builder moves clock gates towards their loads, which would put the root gates and their free
  # branches back in the core. They stay at the pad, and so do their drive buffers.
  foreach gate $root_gates {
    $gate setPlacementStatus FIRM
    foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$term isInputSignal]} {
        [$term getInst] setPlacementStatus FIRM
      }
    }
  }
  puts "CTS root gates [join $root_gate_names] from x [expr {$x0 / 1000.0}] um"
}

# Trees
# Liberty's fanout limit of 8 binds clock nets too, so leaf clusters hold at most 8 sinks, clock gates as well
# as flops. buf_8 throughout: with buf_4 a tree net of nine loads reached 0.79 ns of slew and the median core_clk
# flop saw its edge 4.93 ns after the pad, against 4.47 ns with buf_8 (run flow13 and a tree trial on its
# placement). A buffer every 500 um, and leaf clusters up to 100 um across for the few free flops.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
clock_tree_synthesis -buf_list {sg13g2_buf_8} -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_4 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 400 \
  -distance_between_buffers 500 -apply_ndr none

# Tree nets above the fanout limit
# Where the tree builder drops the buffers of short H-tree segments, a branch buffer drives up to 16 others.
# Its loads are split by position into groups of 8, each behind a buf_4 of its own.
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads [list $term {*}[[$term getInst] getLocation]]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 1 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set x 0
    set y 0
    foreach load $group {
      incr x [lindex $load 1]
      incr y [lindex $load 2]
    }
    set name "clkbuf_split_$split"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    $branch setSigType CLOCK
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr split
  }
}
puts "CTS split buffers $split"

# Leaf nets spread over the core
# The tree builder leaves a clock net with few sinks unbuffered, however far apart they lie. A register gate
# whose flops lay 900 um apart then gave 498 ps of clock slew at typical (run flow7, limit 150 ps). Sinks of such
# a net are grouped within 100 um, and each group far from the driver gets a buf_4 of its own.
set leaf_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set driver "NULL"
  set sinks {}
  set leaf 1
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[$term isInputSignal]} {
      set master [[$term getInst] getMaster]
      if {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_dly* [$master getName]] || [$master isBlock]} {
        set leaf 0
      }
      lappend sinks [list $term {*}[[$term getInst] getLocation]]
    }
  }
  if {$driver eq "NULL" || !$leaf || [llength $sinks] == 0 || [[$driver getInst] isPad]} {
    continue
  }
  lassign [[$driver getInst] getLocation] dx dy
  set groups {}
  foreach sink $sinks {
    lassign $sink term x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] gx gy members
      if {abs($gx - $x) + abs($gy - $y) <= 100000} {
        lappend members $term
        lset groups $index [list $gx $gy $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $term]]
    }
  }
  foreach group $groups {
    lassign $group gx gy members
    if {abs($gx - $dx) + abs($gy - $dy) <= 200000} {
      continue
    }
    set name "clkbuf_leaf_group_$leaf_buffers"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    $branch setSigType CLOCK
    foreach term $members {
      $term disconnect
      $term connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation $gx $gy
    $buffer setPlacementStatus PLACED
    incr leaf_buffers
  }
}
puts "CTS leaf group buffers $leaf_buffers"

# ts_tx trunk from the ts_clk pad
# The tree builder roots ts_clk near the core centre, 1.35 mm from its pad, and reaches the ts_tx unit gate over
# a 2 mm branch net, so the pad data flops behind it came 55 ps past the 3.5 ns insertion limit. The gate now
# takes its clock from the pad through buf_8 cells at most 450 um apart, up the channel above the pad and across
# to the gate, which brings its clock pin about 0.6 ns earlier. Its branch is balanced with the others below.
# The trunk is legalised only with the shared core_clk chain: legalising here moves the tree buffers before the
# free arrivals are read, which cost a shared delay cell and 87 ps of slow setup in a trial.
set tx_gate [$block findInst u_core/u_ts_tx/u_gate/u_cell]
set ts_pad [$block findInst u_pad_ts_clk]
set pad_box [$ts_pad getBBox]
set x0 [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set y0 [[$block getCoreArea] yMin]
lassign [$tx_gate getLocation] x1 y1
set rise [expr {abs($y1 - $y0)}]
set length [expr {$rise + abs($x1 - $x0)}]
set stages [expr {int(ceil($length / 450000.0))}]
set net [[$ts_pad findITerm p2c] getNet]
[$tx_gate findITerm CLK] disconnect
for {set stage 0} {$stage < $stages} {incr stage} {
  set along [expr {$stage * $length / $stages}]
  if {$along <= $rise} {
    set location [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
  } else {
    set location [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}] $y1]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ts_clk_tx_trunk_$stage]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block ts_clk_tx_trunk_${stage}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}
[$tx_gate findITerm CLK] connect $net
puts "CTS ts_tx trunk $stages buffers over [expr {$length / 1000}] um"

# The gate drives its subtree through a buf_8 beside it, as the root gates do. Driven straight from the gate, the
# subtree's first net took 0.83 ns at slow behind sg13g2_slgcp_1's 0.81 ns slew, and the ts_tx counters came
# 3.995 ns after the pad at the tree stage (release run 8, first build).
set tx_drive [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ts_clk_tx_root]
set tx_subtree [odb::dbNet_create $block ts_clk_tx_subtree]
$tx_subtree setSigType CLOCK
set tx_gated [[$tx_gate findITerm GCLK] getNet]
foreach term [$tx_gated getITerms] {
  if {[$term isInputSignal]} {
    $term disconnect
    $term connect $tx_subtree
  }
}
[$tx_drive findITerm A] connect $tx_gated
[$tx_drive findITerm X] connect $tx_subtree
lassign [$tx_gate getLocation] gx gy
$tx_drive setLocation [expr {$gx + [[$tx_gate getMaster] getWidth] + 480}] $gy
$tx_drive setPlacementStatus PLACED
write_db $::env(FLOW_OUT)/cts_built.odb
