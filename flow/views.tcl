set build $::env(FLOW_BUILD)
set views $::env(VIEWS_DIR)
file mkdir $views
set session $::env(VIEW_SESSION)
set design $::env(DESIGN_NAME)
set ::clock_tree_built 1

# Via resistances as sign-off sets them before extraction, in ohm a cut. The
# technology LEF has none, so the extractor would guess them from the cut
# sizes and the views would differ from sign-off's parasitics.
set via_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# Corner name, cell library and extraction rules by session
set corners [dict create \
  slow [list ss_100C_1v60 $::env(SLOW_LIB) $::env(RC_RULES_SLOW)] \
  fast [list ff_n40C_1v95 $::env(FAST_LIB) $::env(RC_RULES_FAST)] \
  typical [list tt_025C_1v80 $::env(TYPICAL_LIB) $::env(RC_RULES_TYPICAL)]]

proc sram_libraries {} {
  lmap sram $::env(SRAM_MASTERS) { format %s/kit/%s_TT_1p8V_25C.lib $::env(FLOW_BUILD) $sram }
}

proc read_text {path} {
  set in [open $path]
  set text [read $in]
  close $in
  return $text
}

proc write_text {path text} {
  set out [open $path.tmp w]
  puts -nonewline $out $text
  close $out
  file rename -force $path.tmp $path
}

# SESSIONS
# Timing views are written with one corner loaded, since a second corner
# leaks its delays into the model's arcs. Every session after the first reads
# its SPEF files.
switch $session {
  parasitics {
    # The router's own extraction gave 5 % more wire capacitance than
    # sign-off's and a core_clk arrival 90 ps earlier at ss, so this session
    # runs in openroad on the DEF. Its SPEF equals sign-off's below the
    # header.
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach sram $::env(SRAM_MASTERS) {
      read_lef $build/kit/$sram.lef
    }
    read_def $::env(LAYOUT_DEF)
    foreach {layer ohms} $via_ohms {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    dict for {corner_name settings} $corners {
      lassign $settings corner library rules
      extract_parasitics -ext_model_file $rules
      write_spef $views/${design}_$corner.spef
    }
  }

  slow - fast - typical {
    lassign [dict get $corners $session] corner library rules
    read_liberty $library
    foreach lib [sram_libraries] {
      read_liberty $lib
    }
    read_db $::env(LAYOUT_ODB)

    # TIMING MODEL
    # The model would count the input driver's delay into every arc, so the
    # constraints are read without set_driving_cell. The SPEF is read after
    # the constraints, whose loads the timer would otherwise miss.
    set undriven {}
    foreach line [split [read_text $::env(TIMING_SDC)] "\n"] {
      if {![regexp {^\s*set_driving_cell\M} $line]} {
        lappend undriven $line
      }
    }
    write_text $views/${design}_undriven_$session.sdc [join $undriven "\n"]
    read_sdc $views/${design}_undriven_$session.sdc
    read_spef $views/${design}_$corner.spef
    write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
  }

  func - shift {
    define_corners slow fast
    foreach corner_name {slow fast} {
      read_liberty -corner $corner_name [lindex [dict get $corners $corner_name] 1]
      foreach lib [sram_libraries] {
        read_liberty -corner $corner_name $lib
      }
    }
    read_db $::env(LAYOUT_ODB)

    # The SPEF is read again after the constraints, since the timer keeps
    # the nets' reduced models from before the driving cells and loads.
    proc read_parasitics {} {
      foreach corner_name {slow fast} {
        set corner [lindex [dict get $::corners $corner_name] 0]
        read_spef -corner $corner_name $::views/${::design}_$corner.spef
      }
    }
    read_parasitics
    if {$session eq "func"} {
      read_sdc $::env(TIMING_SDC)
    } else {
      read_sdc $::env(SHIFT_SDC)
    }
    read_parasitics

    # MEAN CLOCK ARRIVALS
    set arrivals [dict create]
    set table [open $views/${design}_${session}_latency.txt w]
    foreach clock [lsort [lmap clock [all_clocks] { get_full_name $clock }]] {
      foreach corner_name {slow fast} {
        set latency [mean_clock_arrival $clock $corner_name]
        dict set arrivals $corner_name $clock $latency
        puts $table [format "%-9s %-13s %.3f" $clock [lindex [dict get $corners $corner_name] 0] $latency]
      }
    }
    close $table

    # RESOLVED PORT DELAYS
    # A port budget counts from the mean clock arrival at the registers, which
    # the source constraints find through a reference pin and a procedure outside
    # the views. Here each budget becomes a plain delay against the clock at
    # its port, once for each corner's arrival: the arrival is added to an
    # input delay and taken from an output delay.
    write_sdc -no_timestamp -digits 4 $views/${design}_${session}_written.sdc
    set written [split [read_text $views/${design}_${session}_written.sdc] "\n"]

    # A reference pin's arrival carries the derate of the check: the late one
    # for setup, the early one for hold.
    set derates [dict create]
    foreach line $written {
      if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side factor]} {
        dict set derates $side $factor
      }
    }
    if {[dict size $derates] != 2} {
      error "views: no design-wide early and late derates in the constraints"
    }
    foreach corner_name {slow fast} {
      set corner [lindex [dict get $corners $corner_name] 0]
      set lines {}
      set resolved 0
      foreach line $written {
        if {[regexp {^(set_(?:input|output)_delay) (\S+) (-clock \[get_clocks \{(\S+)\}\]) (.*)-reference_pin \[get_pins \{[^\}]*\}\] (.*)$} \
              $line -> command delay clock_words clock before after]} {
          set latency [dict get $arrivals $corner_name $clock]
          set late [expr {$latency * [dict get $derates late]}]
          set early [expr {$latency * [dict get $derates early]}]
          set maximum [string match "*-max *" $before]
          if {$command eq "set_input_delay"} {
            set delay [expr {$delay + ($maximum ? $late : $early)}]
          } else {
            set delay [expr {$delay - ($maximum ? $late : $early)}]
          }
          set line [format "%s %.4f %s %s%s" $command $delay $clock_words $before $after]
          incr resolved
        } elseif {[string match *-reference_pin* $line]} {
          error "views: port delay not resolved: $line"
        }

        # The driver is named without its library, which differs by corner.
        regsub {^set_driving_cell -library \S+ } $line {set_driving_cell } line
        lappend lines $line
      }
      write_text $views/${design}_${session}_$corner.sdc [join $lines "\n"]
      puts "views: $session at $corner, $resolved port delays resolved"
    }
  }

  abstract {
    read_liberty $::env(SLOW_LIB)
    foreach lib [sram_libraries] {
      read_liberty $lib
    }
    read_db $::env(LAYOUT_ODB)
    write_verilog $views/$design.v
    write_verilog -include_pwr_gnd $views/${design}_power.v

    # ABSTRACT
    # met1 to met4 are obstructed over the whole block. On met5 only the gaps
    # between the supply straps are obstructed, so the chip grid can join the
    # straps at their ends on the block edges.
    write_abstract_lef -bloat_occupied_layers $views/${design}_bloated.lef
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set met5 [[ord::get_db_tech] findLayer met5]
    set spacing [expr {[$met5 getSpacing] / double($dbu)}]
    set bands {}
    foreach bterm [$block getBTerms] {
      if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] eq "met5"} {
            lappend bands [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
          }
        }
      }
    }
    set bands [lsort -real -index 0 $bands]
    set gaps {}
    set bottom 0.0
    foreach band $bands {
      lassign $band low high
      set top [expr {$low - $spacing}]
      if {$top > $bottom} {
        lappend gaps [format "     RECT  0 %.3f %.3f %.3f ;" $bottom $width $top]
      }
      set bottom [expr {$high + $spacing}]
    }
    if {$bottom < $height} {
      lappend gaps [format "     RECT  0 %.3f %.3f %.3f ;" $bottom $width $height]
    }
    puts "views: [llength $bands] met5 straps, [llength $gaps] met5 obstructions"

    set lef [read_text $views/${design}_bloated.lef]
    set whole [format "    LAYER met5 ;\n     RECT  0 0 %g %g ;\n" $width $height]
    if {[string first $whole $lef] < 0} {
      error "views: the abstract has no whole-block obstruction on met5"
    }
    set lef [string map [list $whole "    LAYER met5 ;\n[join $gaps "\n"]\n"] $lef]
    write_text $views/$design.lef $lef

    # LAYOUT
    # The release's last stage writes the merged GDS beside the views folder;
    # the views link it.
    set gds $::env(LAYOUT_GDS)
    set parent [file dirname $views]/
    if {![file exists $gds] || [string first $parent $gds] != 0} {
      error "views: no GDS at $gds under $parent"
    }
    exec ln -sfn ../[string range $gds [string length $parent] end] $views/$design.gds
  }

  default {
    error "views: no session $session"
  }
}
