# SCAN FLOP TWINS
# Each plain flop takes the mux-D scan flop of the same function and drive;
# where the kit has no twin of that drive, the nearest larger one is used.
proc scan_twin {db master_name} {
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} $master_name -> function drive]} {
    return ""
  }
  set function [regsub {^edf} $function sedf]
  if {![string match sedf* $function]} {
    set function s$function
  }
  set sizes [list $drive]
  foreach size {1 2 4 8} {
    if {$size > $drive} {
      lappend sizes $size
    }
  }
  foreach size {4 2 1} {
    if {$size < $drive} {
      lappend sizes $size
    }
  }
  foreach size $sizes {
    set twin [$db findMaster sky130_fd_sc_hd__${function}_$size]
    if {$twin ne "NULL"} {
      return $twin
    }
  }
  return ""
}

proc is_register {master} {
  regexp {^sky130_fd_sc_hd__s?e?df} [$master getName]
}

proc is_repeater {inst} {
  regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [port_net $block scan_en]
  set swapped 0
  set missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_register $master] || [$master findMTerm SCD] ne "NULL"} {
      continue
    }
    set twin [scan_twin $db [$master getName]]
    if {$twin eq ""} {
      lappend missing "[$inst getName] ([$master getName])"
      continue
    }
    set name [$inst getName]
    $inst rename "${name}__plain"
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set target [$scan_inst findITerm $pin]
      if {$target eq "NULL"} {
        error "scan: $twin has no pin $pin for $name"
      }
      $target connect $net
    }
    odb::dbInst_destroy $inst
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped for their scan twins"
  if {[llength $missing] > 0} {
    error "scan: no twin for [llength $missing] registers: [lrange $missing 0 9]"
  }
}

# CLOCK DOMAINS
# A register's domain is the port at the root of its clock, traced back
# through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set clock_in [$inst findITerm CLK]
    if {$clock_in eq "NULL"} {
      set clock_in [$inst findITerm A]
    }
    if {$clock_in eq "NULL"} {
      return ""
    }
    set net [$clock_in getNet]
  }
  return ""
}

# A synchronizer's first stage takes its data from a register of another
# clock or from a tie (the reset synchronizers). Registers under an instance
# named *sync* whose data comes from outside that instance count as well.
proc sync_scope {name} {
  set name [string map {"\\" ""} $name]
  if {![string match -nocase *sync* $name]} {
    return ""
  }
  set cut [string last . $name]
  if {$cut < 0} {
    set cut [string last / $name]
  }
  return [string range $name 0 [expr {$cut - 1}]]
}

proc data_driver {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Registers of another clock in the logic cone of a D pin, up to a few cells
# back. A reset-seen synchronizer takes the other side's reset through an OR
# with test_mode, which the repeater walk above stops at.
proc foreign_fanin {inst} {
  set clock [clock_root [$inst findITerm CLK]]
  set pending [list [[$inst findITerm D] getNet] 0]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net depth]
    if {$net eq "NULL" || [dict exists $seen [$net getName]] || $depth > 6} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[is_register [$driver getMaster]]} {
        if {[clock_root [$driver findITerm CLK]] ne $clock} {
          return 1
        }
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet] [expr {$depth + 1}]
        }
      }
    }
  }
  return 0
}

proc sync_first_stage {inst} {
  if {[foreign_fanin $inst]} {
    return 1
  }
  set driver [data_driver [$inst findITerm D]]
  if {$driver eq ""} {
    return 0
  }
  if {[string match *conb* [[$driver getMaster] getName]]} {
    return 1
  }
  if {![is_register [$driver getMaster]]} {
    return 0
  }
  if {[clock_root [$driver findITerm CLK]] ne [clock_root [$inst findITerm CLK]]} {
    return 1
  }
  set scope [sync_scope [$inst getName]]
  return [expr {$scope ne "" && [sync_scope [$driver getName]] ne $scope}]
}

# CHAIN ORDER
# Registers go up the west half of their region and down the east half in
# bands, so each chain starts and ends at the south edge and hops stay short.
proc snake {points band descending} {
  set rows [dict create]
  foreach point $points {
    lassign $point inst x y
    dict lappend rows [expr {int($y / $band)}] $point
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$descending} {
    set keys [lreverse $keys]
  }
  set order {}
  set east 0
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $rows $key]]
    if {$east} {
      set row [lreverse $row]
    }
    set east [expr {!$east}]
    foreach point $row {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

proc u_order {points band} {
  set points [lsort -real -index 1 $points]
  set half [expr {[llength $points] / 2}]
  concat [snake [lrange $points 0 [expr {$half - 1}]] $band 0] \
    [snake [lrange $points $half end] $band 1]
}

# A synchronizer register never opens or closes a chain: the runs of them
# at either end move to the middle.
proc is_sync {inst} {
  if {[sync_scope [$inst getName]] ne "" || [sync_first_stage $inst]} {
    return 1
  }
  set driver [data_driver [$inst findITerm D]]
  expr {$driver ne "" && [is_register [$driver getMaster]] && [sync_first_stage $driver]}
}

proc sync_inside {chain} {
  set first 0
  set last [expr {[llength $chain] - 1}]
  while {$first <= $last && [is_sync [lindex $chain $first]]} {
    incr first
  }
  while {$last >= $first && [is_sync [lindex $chain $last]]} {
    incr last -1
  }
  if {$first > $last} {
    return $chain
  }
  set edge [concat [lrange $chain 0 [expr {$first - 1}]] [lrange $chain [expr {$last + 1}] end]]
  set inner [lrange $chain $first $last]
  set middle [expr {[llength $inner] / 2}]
  return [concat [lrange $inner 0 [expr {$middle - 1}]] $edge [lrange $inner $middle end]]
}

# The last flop drives scan_out, so it must be one with a reset: a flop
# without one leaves scan_out unknown after reset in the functional mode.
proc reset_last {chain} {
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $chain $i]
    if {[$inst findITerm RESET_B] ne "NULL" && ![is_sync $inst]} {
      return [concat [lreplace $chain $i $i] [list $inst]]
    }
  }
  error "scan: no flop with a reset to end the chain"
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[$inst getName]__scan_q"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties scan_out low; the tie is cut and the chain end drives the
# port through a buffer. An AND with scan_en holds the port low outside
# shift: the last register of a chain can hold data that is unknown after
# reset, and scan_out has no function there.
proc drive_scan_out {block index last} {
  set net [port_net $block scan_out\[$index\]]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)] \
    scan_out_gate_$index]
  [$gate findITerm A] connect [output_net $last]
  [$gate findITerm B] connect [port_net $block scan_en]
  set source [odb::dbNet_create $block scan_out_gated_$index]
  [$gate findITerm X] connect $source
  lassign [$last getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[is_repeater $driver]} {
      set input [$driver findITerm A]
      set tie [$input getNet]
      $input disconnect
      $input connect $source
      remove_dead_tie $tie
      return
    }
    $iterm disconnect
    remove_dead_tie $net
  }
  set buffer [odb::dbInst_create $block \
    [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] scan_out_buffer_$index]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc remove_dead_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  foreach tie $ties {
    set used 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
}

# STITCHING
proc scan_stitch {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set chain_of_port [dict create core_clk core pclk $::env(SCAN_PCLK_CHAIN)]
  for {set lane 0} {$lane < 4} {incr lane} {
    dict set chain_of_port rclk$lane [expr {$::env(SCAN_FIRST_LANE_CHAIN) + $lane}]
  }

  set groups [dict create]
  set unknown {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $chain_of_port $root]} {
      lappend unknown "[$inst getName] ($root)"
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend groups [dict get $chain_of_port $root] \
      [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  if {[llength $unknown] > 0} {
    error "scan: [llength $unknown] scan flops have no known clock: [lrange $unknown 0 9]"
  }

  # Core registers fall into stripes of equal count, west to east.
  set chains [dict create]
  set core [lsort -real -index 1 [dict get $groups core]]
  set stripes $::env(SCAN_CHAINS_CORE)
  set total [llength $core]
  for {set i 0} {$i < $stripes} {incr i} {
    set first [expr {$i * $total / $stripes}]
    set last [expr {($i + 1) * $total / $stripes - 1}]
    dict set chains $i [lrange $core $first $last]
  }
  dict for {chain points} $groups {
    if {$chain ne "core"} {
      dict set chains $chain $points
    }
  }

  set report {}
  dict for {chain points} $chains {
    set order [reset_last [sync_inside [u_order $points 20.0]]]
    set previous [port_net $block scan_in\[$chain\]]
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
    }
    drive_scan_out $block $chain [lindex $order end]
    set end_stage [sync_first_stage [lindex $order end]]
    if {$end_stage} {
      error "scan: chain $chain ends on a synchronizer's first stage"
    }
    lappend report [list $chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    place_chain_pins $block $chain [lindex $order 0] [lindex $order end]
  }
  foreach line [lsort -integer -index 0 $report] {
    puts [format "scan chain %2d: %5d flops, %s ... %s" {*}$line]
  }
}

# Scan pins move along the south edge to the ends of their chain.
proc place_chain_pins {block chain first last} {
  global scan_pin_slots
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set bottom [expr {double([$die yMin]) / $dbu}]
  foreach {port inst} [list scan_in\[$chain\] $first scan_out\[$chain\] $last] {
    set x [expr {double([lindex [$inst getLocation] 0]) / $dbu}]
    set x [expr {round($x / 0.46) * 0.46 + 0.23}]
    while {[info exists scan_pin_slots($x)]} {
      set x [expr {$x + 2.76}]
    }
    set scan_pin_slots($x) $port
    place_pin -pin_name $port -layer $::env(PIN_VER_LAYER) -location [list $x $bottom] \
      -force_to_die_boundary
  }
}
