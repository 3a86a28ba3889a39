# Sourced by the ECO stage once the routed layout carries sign-off's
# parasitics. The drivers of the own trees' branches change size within
# their stage, so that the parasitics of the routed nets still hold while
# the timer weighs each change.
set branch_sizes $::env(CLOCK_BRANCH_SIZES)

proc stage_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc sink_pins {inst} {
  set pins {}
  foreach iterm [[output_net $inst] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# Latest arrival and slew at a leaf's sinks, at the slow corner
proc leaf_time {leaf} {
  set latest 0.0
  foreach pin [dict get $::leaf_sinks $leaf] {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && $time > $latest} {
      set latest $time
    }
  }
  return $latest
}

proc leaf_slew {leaf} {
  set worst 0.0
  foreach pin [dict get $::leaf_sinks $leaf] {
    set slew [get_property $pin slew_max_rise]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc step_size {inst sizes step} {
  set index [lsearch $sizes [[$inst getMaster] getName]]
  set next [expr {$index + $step}]
  if {$index < 0 || $next < 0 || $next >= [llength $sizes]} {
    return 0
  }
  replace_cell [$inst getName] [lindex $sizes $next]
  dict set ::resized [$inst getName] $inst
  return 1
}

# LEAVES AND THEIR BRANCH DRIVERS
proc tree_leaves {prefix} {
  set ::leaf_sinks [dict create]
  set ::parents [dict create]
  foreach inst [$::block getInsts] {
    if {![regexp "^${prefix}(leaf|sram)\[0-9\]*$" [$inst getName]]} {
      continue
    }
    dict set ::leaf_sinks $inst [sink_pins $inst]
    set driver [[[stage_input $inst] getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp "^${prefix}(branch|gate_driver)" [[$driver getInst] getName]]} {
      dict lappend ::parents [$driver getInst] $inst
    }
  }
}

proc drivers_above {leaf prefix} {
  set found {}
  set inst $leaf
  while {1} {
    set driver [[[stage_input $inst] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp "^${prefix}(branch|gate_driver|region|sector)" [$inst getName]]} {
      if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        continue
      }
      break
    }
    lappend found $inst
  }
  return $found
}

proc times {} {
  set result [dict create]
  dict for {leaf pins} $::leaf_sinks {
    dict set result $leaf [leaf_time $leaf]
  }
  return $result
}

proc spread {times} {
  set values [dict values $times]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc group_latest {times leaves} {
  tcl::mathfunc::max {*}[lmap leaf $leaves { dict get $times $leaf }]
}

proc fresh_latest {leaves} {
  tcl::mathfunc::max {*}[lmap leaf $leaves { leaf_time $leaf }]
}

# Padding, one driver at a time from the earliest: a driver whose latest
# leaf is earlier than the target less its margin steps one size slower
# until it is not, and a step that takes one of its leaves past the target,
# or a sink past the slew limit, is taken back and ends that driver's turn.
# A slower driver loads its parent less, so its siblings come out a little
# earlier, and a second pass takes them up again.
proc pad_level {groups sizes target margin passes} {
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set times [times]
    set order [lsort -real -index 1 [lmap {driver leaves} $groups {
      list $driver [group_latest $times $leaves]
    }]]
    set steps 0
    foreach entry $order {
      set driver [lindex $entry 0]
      set leaves [dict get $groups $driver]
      while {[fresh_latest $leaves] < $target - $margin} {
        if {![step_size $driver $sizes 1]} {
          break
        }
        set slew [tcl::mathfunc::max {*}[lmap leaf $leaves { leaf_slew $leaf }]]
        if {[fresh_latest $leaves] > $target || $slew > $::env(ECO_CLOCK_SINK_SLEW)} {
          step_size $driver $sizes -1
          break
        }
        incr steps
      }
    }
    incr total $steps
    if {$steps == 0} {
      break
    }
  }
  return $total
}

proc balance_tree {clock prefix} {
  tree_leaves $prefix
  if {[dict size $::leaf_sinks] == 0} {
    return
  }
  lassign [spread [times]] first last
  set before [format "%.3f to %.3f ns" $first $last]

  # Drivers above the latest leaves that the tree stage had slowed step back
  # up, from the latest leaf down, each as long as that leaf gets earlier.
  for {set pass 1} {$pass <= $::env(ECO_CLOCK_PASSES)} {incr pass} {
    set times [times]
    lassign [spread $times] first last
    set late [lsort -real -decreasing -index 1 [lmap {leaf time} $times {
      if {$time < $last - $::env(ECO_CLOCK_TAIL)} continue
      list $leaf $time
    }]]
    set steps 0
    foreach entry $late {
      set leaf [lindex $entry 0]
      foreach driver [drivers_above $leaf $prefix] {
        set sizes [expr {[regexp {(branch|gate_driver)} [$driver getName]] ? $::branch_sizes : $::env(CLOCK_DRIVER_SIZES)}]
        set time [leaf_time $leaf]
        while {[step_size $driver $sizes -1]} {
          set faster [leaf_time $leaf]
          if {$faster > $time - 0.002} {
            step_size $driver $sizes 1
            break
          }
          set time $faster
          incr steps
        }
      }
    }
    if {$steps == 0} {
      break
    }
  }

  # Early branches slowed towards the latest leaf, less a guard for the
  # rerouted nets. The leaves keep their size: stepping 1,100 leaves down to
  # buf_6 left the earliest leaf 89 ps earlier, since smaller leaves load
  # their branch less.
  set target [expr {[lindex [spread [times]] 1] - $::env(ECO_CLOCK_GUARD)}]
  set steps [pad_level $::parents $::branch_sizes $target $::env(ECO_BRANCH_MARGIN) $::env(ECO_CLOCK_PASSES)]
  lassign [spread [times]] first last
  puts [format "%s clock balance: %s before, %.3f to %.3f ns after, %d branch steps" \
    $clock $before $first $last $steps]
}

# Skew of every own tree at the slow corner, with the sinks of each leaf
proc tree_skews {} {
  set result [dict create]
  foreach {clock prefix} $::own_trees {
    tree_leaves $prefix
    if {[dict size $::leaf_sinks] > 0} {
      lassign [spread [times]] first last
      dict set result $clock [list $first $last [expr {$last - $first}]]
    }
  }
  return $result
}
