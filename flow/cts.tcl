set design_db $::env(FLOW_BUILD)/place.odb
source flow/setup.tcl
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
set_thread_count $::env(BACKEND_THREADS)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $build/reports
file mkdir $reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 \
  -left $::env(CONB_PADDING) -right $::env(CONB_PADDING)
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc is_clock_gate {inst} {
  string match *dlclkp* [[$inst getMaster] getName]
}

proc is_tree_cell {inst} {
  regexp {^sky130_fd_sc_hd__(clk)?(buf|inv|dlybuf4s[0-9]+)_} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc db_inst {inst} {
  if {[catch {$inst getName}] == 0} {
    return $inst
  }
  return [$::block findInst [get_full_name $inst]]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {![$iterm isOutputSignal]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc add_buffer {master x y name pins} {
  set inst [insert_buffer -buffer_cell $master -location [list $x $y] \
    -buffer_name $name -net_name $name \
    -load_pins [lmap pin $pins { get_pins [pin_name $pin] }]]
  return [db_inst $inst]
}

# Gated nets below a clock net, and the gates on the way.
proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![is_clock_gate $inst]} {
      continue
    }
    set gated [output_net $inst]
    if {$gated ne "NULL"} {
      lappend found $gated
      lappend found {*}[gated_nets $gated]
    }
  }
  return $found
}

# CLOCK SINKS AND GATES
set clock_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set core_net [[$block findBTerm core_clk] getNet]
set core_sinks [load_pins $core_net]

# Groups of at most size items, each within a bounding box of at most span
# (width plus height) and an estimated load of at most load pF, by recursive
# bisection across the longer side. An item is {payload x y capacitance}.
# The wire is taken as the half perimeter, longer by 5 % for each pin past
# three, at the calibrated clock wire capacitance.
proc net_load {items width height} {
  set load 0.0
  foreach item $items {
    set load [expr {$load + [lindex $item 3]}]
  }
  set pins [llength $items]
  expr {$load + $::env(CLOCK_WIRE_CAP) * ($width + $height) * (1.0 + 0.05 * max(0, $pins - 3))}
}

proc bisect {items size {span 1e9} {load 1e9}} {
  set count [llength $items]
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1 || ($count <= $size && $width + $height <= $span &&
                      [net_load $items $width $height] <= $load)} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set groups [expr {max(2, int(ceil($count / double($size))))}]
  set split [expr {max(1, int(round($count * ($groups / 2) / double($groups))))}]
  concat [bisect [lrange $sorted 0 [expr {$split - 1}]] $size $span $load] \
    [bisect [lrange $sorted $split end] $size $span $load]
}

proc centroid {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]
}

proc pin_cap {iterm} {
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $::pin_caps $key]} {
    set cap [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    if {![string is double -strict $cap]} {
      error "cts: no capacitance for $key"
    }
    dict set ::pin_caps $key $cap
  }
  dict get $::pin_caps $key
}
set pin_caps [dict create]

proc sink_item {iterm} {
  concat [list $iterm] [iterm_center $iterm] [pin_cap $iterm]
}

# One buffer for each group, at the group's centroid; returns the buffers'
# input pins as items for the level above.
proc buffer_groups {groups master prefix} {
  set inputs {}
  foreach group $groups {
    lassign [centroid $group] x y
    set buffer [add_buffer $master $x $y $prefix [lmap item $group { lindex $item 0 }]]
    [output_net $buffer] setSigType CLOCK
    lappend inputs [sink_item [$buffer findITerm A]]
  }
  return $inputs
}

# OWN CLOCK TREES
# The core and lane trees are built here level by level, so that every
# register sees the same number of stages: pin, feed, arm (core only),
# sector, region, a clock gate or a branch buffer, and a leaf buffer of at
# most CLOCK_LEAF_SIZE registers within CLOCK_LEAF_SPAN. The SRAM clock pins
# have a tap of their own in the leaf level. Each buffer stands at the
# centroid of its loads and each clock gate at that of its leaves, so the
# levels balance by topology and wire. The tree builder built the lane trees
# ten stages deep, 3.3 ns against their 3.0 ns limit.
set tree_cell $::env(CLOCK_TREE_CELL)
set gate_cell sky130_fd_sc_hd__sdlclkp_4
set leaf_size $::env(CLOCK_LEAF_SIZE)
set leaf_span $::env(CLOCK_LEAF_SPAN)
set net_limit $::env(CLOCK_NET_LOAD)

# Returns the items of the level below the sectors, each {pin x y capacitance}, and of
# the level below the regions.
proc build_tree {clock prefix sectors} {
  global tree_cell gate_cell leaf_size leaf_span dbu block net_limit
  set net [[$block findBTerm $clock] getNet]
  set free_sinks {}
  set sram_sinks {}
  set gates {}
  foreach iterm [load_pins $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend sram_sinks $iterm
    } elseif {[is_clock_gate $inst]} {
      lappend gates $inst
    } else {
      lappend free_sinks [sink_item $iterm]
    }
  }

  # Leaves behind each clock gate. The gate takes the strongest size, stands
  # at the centroid of its leaves, and drives them through buffers beside
  # it, each with at most CLOCK_GATE_FANOUT leaves: the gate alone took
  # 1.4 ns into 0.27 pF, and 1.0 ns into drivers spread over its leaves. It
  # hangs from the sector level, beside the regions, so that gated and free
  # registers see the same number of stages.
  set middle_level {}
  set gate_level {}
  foreach gate $gates {
    set gated [output_net $gate]
    set items [lmap iterm [load_pins $gated] { sink_item $iterm }]
    set leaves [buffer_groups [bisect $items $leaf_size $leaf_span $net_limit] $tree_cell ${prefix}leaf]
    lassign [centroid $leaves] x y
    foreach group [bisect $leaves $::env(CLOCK_GATE_FANOUT)] {
      set driver [add_buffer $tree_cell $x $y ${prefix}gate_driver [lmap item $group { lindex $item 0 }]]
      [output_net $driver] setSigType CLOCK
    }
    replace_cell [$gate getName] $gate_cell
    $gate setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $gate setPlacementStatus PLACED
    $gated setSigType CLOCK
    lappend gate_level [sink_item [$gate findITerm CLK]]
  }

  # Leaves of the free registers under branch buffers.
  set leaves [buffer_groups [bisect $free_sinks $leaf_size $leaf_span $net_limit] $tree_cell ${prefix}leaf]
  lappend middle_level {*}[buffer_groups [bisect $leaves $::env(CLOCK_BRANCH_FANOUT) \
    $::env(CLOCK_BRANCH_SPAN) $net_limit] $tree_cell ${prefix}branch]

  # SRAM taps just outside the macro edge that holds each clock pin, under
  # branch buffers of their own.
  set sram_taps {}
  foreach iterm $sram_sinks {
    set box [[$iterm getInst] getBBox]
    lassign [iterm_center $iterm] x y
    set gaps [list [expr {$x - [um [$box xMin]]}] [expr {[um [$box xMax]] - $x}] \
      [expr {$y - [um [$box yMin]]}] [expr {[um [$box yMax]] - $y}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set x [expr {[um [$box xMin]] - 4.0}] }
      1 { set x [expr {[um [$box xMax]] + 4.0}] }
      2 { set y [expr {[um [$box yMin]] - 4.0}] }
      3 { set y [expr {[um [$box yMax]] + 4.0}] }
    }
    set tap [add_buffer $tree_cell $x $y ${prefix}sram [list $iterm]]
    [output_net $tap] setSigType CLOCK
    lappend sram_taps [sink_item [$tap findITerm A]]
  }
  if {[llength $sram_taps] > 0} {
    lappend middle_level {*}[buffer_groups [bisect $sram_taps $::env(CLOCK_SRAM_BRANCH_FANOUT) \
      $::env(CLOCK_BRANCH_SPAN) $net_limit] \
      $tree_cell ${prefix}branch]
  }

  # Regions, with the gates beside them, and the sector drivers, each a
  # bisection of the level below. With more than four sectors the feed
  # drives them through CLOCK_ARMS arm repeaters a third of the way out from
  # their centroid, since one buffer driving all the sectors of the core at
  # once took over a nanosecond. Six arms under two feed chains took the
  # latest core leaf from 3.66 to 3.48 ns at this stage, against four arms
  # under one.
  set regions [buffer_groups [bisect $middle_level $::env(CLOCK_REGION_FANOUT)] $tree_cell ${prefix}region]
  set upper_level [concat $regions $gate_level]
  set size [expr {int(ceil([llength $upper_level] / double($sectors)))}]
  set top [buffer_groups [bisect $upper_level $size] $tree_cell ${prefix}sector]
  lassign [centroid $top] center_x center_y
  if {[llength $top] > 4} {
    set arms {}
    foreach group [bisect $top [expr {int(ceil([llength $top] / double($::env(CLOCK_ARMS))))}]] {
      lassign [centroid $group] x y
      set x [expr {$center_x + ($x - $center_x) * $::env(CLOCK_ARM_REACH)}]
      set y [expr {$center_y + ($y - $center_y) * $::env(CLOCK_ARM_REACH)}]
      lappend arms [lmap item $group { list [lindex $item 0] $x $y [lindex $item 3] }]
    }
    set top [buffer_groups $arms $tree_cell ${prefix}arm]
  }

  puts [format "%s tree: %d gates, %d free registers, %d SRAM pins, %d middle, %d regions, %d below the feed" \
    $clock [llength $gates] [llength $free_sinks] [llength $sram_sinks] \
    [llength $middle_level] [llength $regions] [llength $top]]

  # Feed repeaters from the pin towards the centroid of their loads, straight
  # in from the pin's edge first, at most CLOCK_FEED_SPACING apart. The last
  # one drives the level below. With CLOCK_FEEDS of two, the pin drives two
  # such chains, each to half of the level below.
  set pin_box [lindex [[lindex [[$block findBTerm $clock] getBPins] 0] getBoxes] 0]
  set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set core [$block getCoreArea]
  set vertical [expr {$pin_y > [um [$core yMax]] || $pin_y < [um [$core yMin]]}]
  set feeds [expr {[llength $top] > 1 ? $::env(CLOCK_FEEDS) : 1}]
  foreach group [bisect $top [expr {int(ceil([llength $top] / double($feeds)))}]] {
    lassign [centroid $group] center_x center_y
    set inward [expr {$vertical ? ($center_y > $pin_y ? 1 : -1) : ($center_x > $pin_x ? 1 : -1)}]
    set start_x [expr {$vertical ? $pin_x : $pin_x + 20.0 * $inward}]
    set start_y [expr {$vertical ? $pin_y + 20.0 * $inward : $pin_y}]
    set first [expr {$vertical ? abs($center_y - $start_y) : abs($center_x - $start_x)}]
    set second [expr {$vertical ? abs($center_x - $start_x) : abs($center_y - $start_y)}]
    set feed_length [expr {$first + $second}]
    set repeaters [expr {max(1, int(ceil($feed_length / $::env(CLOCK_FEED_SPACING))))}]
    set loads [lmap item $group { lindex $item 0 }]
    for {set step $repeaters} {$step >= 1} {incr step -1} {
      set along [expr {$feed_length * ($step - 1) / double($repeaters)}]
      if {$along <= $first} {
        set x [expr {$vertical ? $start_x : $start_x + $inward * $along}]
        set y [expr {$vertical ? $start_y + $inward * $along : $start_y}]
      } elseif {$vertical} {
        set x [expr {$start_x + ($center_x > $start_x ? 1 : -1) * ($along - $first)}]
        set y $center_y
      } else {
        set x $center_x
        set y [expr {$start_y + ($center_y > $start_y ? 1 : -1) * ($along - $first)}]
      }
      set repeater [add_buffer $tree_cell $x $y ${prefix}feed $loads]
      [output_net $repeater] setSigType CLOCK
      set loads [list [$repeater findITerm A]]
    }
  }
  $net setSigType CLOCK
  puts "$clock feed: $feeds chains, the last $repeaters repeaters over [format %.0f $feed_length] um"
  list $upper_level $middle_level
}

set own_trees [dict create core_clk [list clk_core_ $::env(CORE_SECTORS)]]
foreach lane {0 1 2 3} {
  dict set own_trees rclk$lane [list clk_rclk${lane}_ $::env(LANE_SECTORS)]
}
set tree_levels [dict create]
dict for {clock setting} $own_trees {
  lassign $setting prefix sectors
  dict set tree_levels $clock [build_tree $clock $prefix $sectors]
}

# LATE SUBTREES MOVED TO ANOTHER DRIVER
# The levels are formed by count, so a sector or a region can span a
# millimetre where the loads are sparse, and its subtrees come out last (a
# context engine's gates at 4.0 ns on one placement, 0.3 ns after the next
# subtree). Each round walks up from the latest leaf, tries each branch,
# region, gate or sector on its way on the nearest other drivers of its
# parent's level, and a region or gate also on the nearest arms and feed
# repeaters, a stage or two higher. It keeps the move that makes the tree's
# latest leaf earliest, if it gains more than 5 ps.
proc tree_latest {prefix} {
  set latest 0.0
  foreach inst [$::block getInsts] {
    if {[regexp "^${prefix}(leaf|sram)\[0-9\]*$" [$inst getName]]} {
      set time [get_property [get_pins [$inst getName]/X] arrival_max_rise]
      if {[string is double -strict $time] && $time > $latest} {
        set latest $time
        set ::latest_leaf $inst
      }
    }
  }
  return $latest
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc move_input {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc reparent_late {clock prefix} {
  for {set round 1} {$round <= $::env(CLOCK_REPARENT_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set latest [tree_latest $prefix]
    set best $latest
    set best_move {}
    set child $::latest_leaf
    while {1} {
      set input [clock_input $child]
      set home [$input getNet]
      set driver [$home getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set parent [$driver getInst]
      if {[regexp "^${prefix}(region|sector|arm)\[0-9\]*$" [$parent getName]] &&
          ![regexp "^${prefix}(leaf|sram|gate_driver)" [$child getName]]} {
        regexp "^${prefix}(region|sector|arm)" [$parent getName] -> kind
        lassign [iterm_center $input] x y
        set choices {}
        foreach level [expr {$kind eq "sector" ? {sector arm feed} : $kind}] {
          set others {}
          foreach inst [$::block getInsts] {
            if {$inst ne $parent && [regexp "^${prefix}${level}\[0-9\]*$" [$inst getName]]} {
              lassign [iterm_center [$inst findITerm X]] other_x other_y
              lappend others [list $inst [expr {abs($other_x - $x) + abs($other_y - $y)}]]
            }
          }
          lappend choices {*}[lrange [lsort -real -index 1 $others] 0 [expr {$::env(CLOCK_REPARENT_CHOICES) - 1}]]
        }
        foreach entry $choices {
          set net [output_net [lindex $entry 0]]
          move_input $input $net
          estimate_parasitics -placement
          set time [tree_latest $prefix]
          if {$time < $best} {
            set best $time
            set best_move [list $input $net]
          }
          move_input $input $home
        }
      }
      set child $parent
    }
    if {[llength $best_move] == 0 || $best > $latest - 0.005} {
      puts [format "%s reparent round %d: latest leaf %.3f ns, no move gains" $clock $round $latest]
      break
    }
    lassign $best_move input net
    move_input $input $net
    puts [format "%s reparent round %d: %s moved to %s, latest leaf %.3f to %.3f ns" $clock $round \
      [[$input getInst] getName] [[[$net getFirstOutput] getInst] getName] $latest $best]
  }
}

# BALANCE BY DRIVER SIZE
# Subtrees that come out early step their driver down one size at a time,
# which slows that stage without a buffer of its own: first the regions and
# gates below the sector drivers, then the branches below each region, whose
# list ends in delay cells. Leaves are left to the ECO stage, which balances
# them on the routed tree. A subtree's time is the mean arrival at the
# outputs of its leaves, and the target is the CLOCK_BALANCE_PERCENTILE of
# the subtrees. Balanced to the latest subtree (a context engine's gate at
# 3.66 ns), the whole tree went over its insertion limit.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

proc late_arrival {pin clock} {
  with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
  if {[regexp "\\($clock \\^\\) r\\s+(\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return $late
  }
  return ""
}

proc tree_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || !([is_tree_cell $inst] || [is_clock_gate $inst])} {
      continue
    }
    lappend found $inst
    set next [output_net $inst]
    if {$next ne "NULL"} {
      lappend found {*}[tree_below $next]
    }
  }
  return $found
}

proc subtree_time {leaves clock} {
  set sum 0.0
  set count 0
  foreach leaf $leaves {
    set time [late_arrival [$leaf getName]/X $clock]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  expr {$count ? $sum / $count : ""}
}

# items: list of {drivers leaves ?sizes?}; an item's drivers change size
# together, through its own sizes where it names them. Gate drivers take
# the branch sizes, since they drive leaves as a branch does.
# The target is given, or else the percentile of the first round. Items
# earlier than the target less the window step down a size, and items past
# the target step back up once and stay there, since the coarse steps
# otherwise swung the same items back and forth. Returns the target.
proc balance {clock label items sizes window rounds {target ""}} {
  set frozen [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set times {}
    foreach item $items {
      lappend times [subtree_time [lindex $item 1] $clock]
    }
    set valid [lsearch -all -inline -not -exact $times ""]
    if {[llength $valid] == 0} {
      error "cts: no $clock arrival at the leaves"
    }
    if {$target eq ""} {
      set sorted [lsort -real $valid]
      set target [lindex $sorted [expr {int(floor($::env(CLOCK_BALANCE_PERCENTILE) / 100.0 * ([llength $sorted] - 1)))}]]
    }
    set changed 0
    set index -1
    foreach item $items time $times {
      incr index
      if {$time eq ""} {
        continue
      }
      set step [expr {$time < $target - $window ? 1 : ($time > $target + $window / 2.0 ? -1 : 0)}]
      if {$step == 0 || ($step == 1 && [dict exists $frozen $index])} {
        continue
      }
      if {$step == -1} {
        dict set frozen $index 1
      }
      set item_sizes [expr {[llength $item] > 2 ? [lindex $item 2] : $sizes}]
      foreach driver [lindex $item 0] {
        set next [expr {[lsearch $item_sizes [[$driver getMaster] getName]] + $step}]
        if {$next >= 0 && $next < [llength $item_sizes]} {
          replace_cell [$driver getName] [lindex $item_sizes $next]
          incr changed
        }
      }
    }
    puts [format "%s balance %s round %d: %.3f to %.3f ns, target %.3f, %d drivers resized" \
      $clock $label $round [tcl::mathfunc::min {*}$valid] [tcl::mathfunc::max {*}$valid] $target $changed]
    if {$changed == 0} {
      break
    }
  }
  return $target
}

proc leaves_of {inst prefix} {
  set names [lmap cell [tree_below [output_net $inst]] { $cell getName }]
  lmap name [lsearch -all -inline -regexp $names "^${prefix}(leaf|sram)"] { $::block findInst $name }
}

# EXPRESS FEED FOR THE LATEST GATES
# The clock gates whose leaves still come out within CLOCK_EXPRESS_WINDOW of
# the latest leaf, at most CLOCK_EXPRESS_GATES of them, leave their sector
# for express drivers on a feed of their own from the pin, two stages above
# the sectors. The context engines' gates serve up to 280 registers over
# about 1 mm; below a sector such a gate and its drivers took 0.4 ns more
# than a region and its branches, and they set the latest leaf on every
# placement tried. The balance below then slows them as needed.
proc express_gates {clock prefix} {
  global tree_cell block
  estimate_parasitics -placement
  set latest [tree_latest $prefix]
  set late [dict create]
  foreach inst [$block getInsts] {
    if {![regexp "^${prefix}(leaf|sram)\[0-9\]*$" [$inst getName]]} {
      continue
    }
    set time [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    if {![string is double -strict $time] || $time < $latest - $::env(CLOCK_EXPRESS_WINDOW)} {
      continue
    }
    set above $inst
    while {1} {
      set driver [[[clock_input $above] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set above [$driver getInst]
      if {[is_clock_gate $above]} {
        if {![dict exists $late [$above getName]] || [dict get $late [$above getName]] < $time} {
          dict set late [$above getName] $time
        }
        break
      }
    }
  }
  set chosen [lrange [lsort -real -decreasing -stride 2 -index 1 $late] 0 [expr {2 * $::env(CLOCK_EXPRESS_GATES) - 1}]]
  if {[llength $chosen] == 0} {
    puts "$clock: no gate in the latest [format %.2f $::env(CLOCK_EXPRESS_WINDOW)] ns"
    return
  }
  set root [[$block findBTerm $clock] getNet]
  set items {}
  foreach {name time} $chosen {
    set pin [[$block findInst $name] findITerm CLK]
    move_input $pin $root
    lappend items [sink_item $pin]
  }
  set express [buffer_groups [bisect $items $::env(CLOCK_EXPRESS_FANOUT)] $tree_cell ${prefix}express]
  set pin_box [lindex [[lindex [[$block findBTerm $clock] getBPins] 0] getBoxes] 0]
  set x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set y [expr {[um [$pin_box yMin]] - 20.0}]
  set feed [add_buffer $tree_cell $x $y ${prefix}feed [lmap item $express { lindex $item 0 }]]
  [output_net $feed] setSigType CLOCK
  estimate_parasitics -placement
  puts [format "%s: %d gates on %d express drivers, latest leaf %.3f to %.3f ns" $clock \
    [expr {[llength $chosen] / 2}] [llength $express] $latest [tree_latest $prefix]]
}

if {$::env(CLOCK_EXPRESS_GATES) > 0} {
  express_gates core_clk [lindex [dict get $own_trees core_clk] 0]
}
dict for {clock levels} $tree_levels {
  reparent_late $clock [lindex [dict get $own_trees $clock] 0]
}

set sizes $::env(CLOCK_DRIVER_SIZES)
dict for {clock levels} $tree_levels {
  lassign [dict get $own_trees $clock] prefix
  lassign $levels upper_level middle_level
  set upper_items {}
  foreach item $upper_level {
    set inst [[lindex $item 0] getInst]
    if {[is_clock_gate $inst]} {
      set drivers [lmap iterm [load_pins [output_net $inst]] { $iterm getInst }]
      lappend upper_items [list $drivers [leaves_of $inst $prefix] $::env(CLOCK_BRANCH_SIZES)]
    } else {
      lappend upper_items [list [list $inst] [leaves_of $inst $prefix]]
    }
  }
  set target [balance $clock upper $upper_items $sizes $::env(CLOCK_BALANCE_WINDOW) $::env(CLOCK_BALANCE_ROUNDS)]

  set branch_items {}
  foreach item $middle_level {
    set inst [[lindex $item 0] getInst]
    if {![is_clock_gate $inst]} {
      lappend branch_items [list [list $inst] [leaves_of $inst $prefix]]
    }
  }
  balance $clock branch $branch_items $::env(CLOCK_BRANCH_SIZES) $::env(CLOCK_BALANCE_WINDOW) \
    $::env(CLOCK_BALANCE_ROUNDS) $target
}

foreach inst [$block getInsts] {
  if {[regexp {^clk_(core|rclk[0-3])_} [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clk_(core|rclk[0-3])_} [$inst getName]] || [is_clock_gate $inst]} {
    $inst setPlacementStatus FIRM
  }
}

# PCLK TREE
# The APB clock has 125 registers at the north edge, and the tree builder
# serves it. A net behind a gate gets no tree unless it is listed, and the
# gated nets go first, so that the root is balanced against them. The tree
# carries no non-default rule: with one, repair after the tree stopped on
# the rule's records, and the global router underflowed on clock nets.
set pclk_net [[$block findBTerm pclk] getNet]
set pclk_gated [lmap net [gated_nets $pclk_net] { $net getName }]

# The sink slew limit is set at the slow corner so that the clock pins stay
# under sign-off's 150 ps at the typical one; the tree builder alone left a
# few gated leaves at 151 ps there.
set tree_options [list -buf_list $clock_cells -root_buf sky130_fd_sc_hd__clkbuf_16 -apply_ndr none \
  -max_sink_slew $::env(CLOCK_SINK_SLEW) -max_skew $::env(PCLK_CLOCK_SKEW)]
foreach nets [list $pclk_gated [list [$pclk_net getName]]] {
  if {[llength $nets] > 0} {
    clock_tree_synthesis -clk_nets $nets {*}$tree_options
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# LANE TREES IN THEIR REGIONS
proc tree_cells {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || !([is_tree_cell $inst] || [is_clock_gate $inst])} {
      continue
    }
    lappend found $inst
    set next [output_net $inst]
    if {$next ne "NULL"} {
      lappend found {*}[tree_cells $next]
    }
  }
  return $found
}

foreach lane {0 1 2 3} {
  set group [$block findGroup lane${lane}_group]
  if {$group eq "NULL"} {
    continue
  }
  set added 0
  foreach inst [tree_cells [[$block findBTerm rclk$lane] getNet]] {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr added
    }
  }
  puts "rclk$lane: $added tree cells joined lane${lane}_group"
}

# CONSTRAINTS FOR THE BUILT TREE
# Port budgets count from the mean arrival at the registers, so the SDC is
# read again now that the tree is there.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# TREE REPORT
estimate_parasitics -placement
report_cts -out_file $reports/cts_tree.rpt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 3 > $reports/cts_latency_$corner.rpt
}
puts [exec cat $reports/cts_latency_slow.rpt]

# TIMING REPAIR
# Setup is repaired at ss and hold at ff, with both corners loaded.
estimate_parasitics -placement
set start [clock seconds]
repair_design
repair_timing -setup -setup_margin 0
puts "setup repair: [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
puts "hold repair: [expr {[clock seconds] - $start}] s"

# LEGALIZATION
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count $::env(SETUP_PATH_COUNT) \
  -fields {slew cap fanout} -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count $::env(SETUP_PATH_COUNT) \
  -fields {slew cap fanout} -digits 3 > $reports/cts_hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt
report_design_area

# DATABASE
write_db $build/cts.odb
write_def $build/cts.def
