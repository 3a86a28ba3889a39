#!/usr/bin/env tclsh
# tclsh scripts/check_floorplan.tcl LAYOUT_DEF CONFIG_MK [FLOORPLAN_DEF [SCAN_EXCEPTIONS RELEASE]]
# Holds a placed or routed layout and the flow settings to the floorplan and
# scan plan of doc/floorplan.rst. The floorplan DEF defaults to the one
# beside the layout's DEF, and gives the utilization. The scan exceptions
# file lists the registers that may stand without scan from a release on.

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

if {[llength $argv] < 2 || [llength $argv] == 4 || [llength $argv] > 5} {
  puts "usage: tclsh scripts/check_floorplan.tcl LAYOUT_DEF CONFIG_MK \[FLOORPLAN_DEF \[SCAN_EXCEPTIONS RELEASE\]\]"
  set failed 1
  finish
}
lassign $argv placed_def config_file floorplan_def exceptions_file release
if {$floorplan_def eq ""} {
  set floorplan_def [file join [file dirname $placed_def] floorplan.def]
}
set inputs [list $placed_def $config_file $floorplan_def]
if {$exceptions_file ne ""} {
  lappend inputs $exceptions_file
}
foreach path $inputs {
  if {![file readable $path]} {
    verdict inputs 0 "$path cannot be read"
    finish
  }
}

# SETTINGS
set config [dict create]
foreach line [split [read_text $config_file] \n] {
  regsub {#.*$} $line "" line
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set config $name $value
  }
}
proc setting {name} {
  global config env
  if {![dict exists $config $name]} {
    if {[info exists env($name)]} {
      return $env($name)
    }
    error "setting $name is not in the flow configuration"
  }
  set value [dict get $config $name]
  while {[regexp {\$\(([A-Z_0-9]+)\)} $value -> inner]} {
    set value [string map [list "\$($inner)" [setting $inner]] $value]
  }
  return $value
}
if {![dict exists $config PDK_ROOT] && ![info exists env(PDK_ROOT)]} {
  dict set config PDK_ROOT /opt/pdk
}

# LEF VIEWS
# Sizes and pin directions of the cells and the SRAMs.
set master_size [dict create]
set pin_direction [dict create]
proc read_lef {path} {
  global master_size pin_direction
  set macro ""
  set pin ""
  foreach line [split [read_text $path] \n] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {$macro ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      dict set master_size $macro [list $width $height]
    } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)} $line -> direction]} {
      dict set pin_direction $macro $pin $direction
    }
  }
}
if {[catch {
  read_lef [setting SC_LEF]
  foreach sram [setting SRAM_MASTERS] {
    read_lef [setting SRAM_DIR]/lef/$sram.lef
  }
} message]} {
  verdict inputs 0 $message
  finish
}

# DEF
# Components, pins, nets, blockages and supply wires; coordinates in um.
proc read_def {path} {
  set def [dict create components {} pins {} blockages {} supply_layers {}]
  set text [read_text $path]
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu
  regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1
  dict set def dbu $dbu
  dict set def die [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]

  set section ""
  set record ""
  set components [dict create]
  set pins [dict create]
  set nets [dict create]
  set blockages {}
  set supply_layers [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES) } $line -> section]} {
      continue
    }
    if {[regexp {^END } $line]} {
      set section ""
      continue
    }
    if {$section eq ""} {
      continue
    }
    if {$section eq "SPECIALNETS"} {
      # The fill that pdngen adds around its via stacks is no wire.
      if {[regexp {(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+)} $line -> layer width shape] &&
          $width > 0 && $shape in {STRIPE FOLLOWPIN RING COREWIRE}} {
        dict lappend supply_layers $layer [expr {double($width) / $dbu}]
      }
      continue
    }
    append record " " [string trim $line]
    if {![string match "*;" $record]} {
      continue
    }
    set item [string trim $record]
    set record ""
    switch $section {
      COMPONENTS {
        if {[regexp {^- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $item -> name master status x y orient]} {
          dict set components [string map {\\ ""} $name] \
            [list $master $status [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
        } elseif {[regexp {^- (\S+) (\S+)} $item -> name master]} {
          dict set components [string map {\\ ""} $name] [list $master UNPLACED 0 0 N]
        }
      }
      PINS {
        regexp {^- (\S+)} $item -> name
        set name [string map {\\ ""} $name]
        set layer ""
        set x ""
        set y ""
        regexp {\+ LAYER (\S+)} $item -> layer
        regexp {\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)} $item -> x y
        regexp {\+ DIRECTION (\S+)} $item -> direction
        if {$x ne ""} {
          set x [expr {double($x) / $dbu}]
          set y [expr {double($y) / $dbu}]
        }
        dict set pins $name [list $layer $x $y $direction]
      }
      NETS {
        regexp {^- (\S+)} $item -> net
        set net [string map {\\ ""} $net]
        set members {}
        set connections [lindex [split [string map {" + " \x01} $item] \x01] 0]
        foreach {all instance pin} [regexp -all -inline {\( (\S+) (\S+) \)} $connections] {
          lappend members [list [string map {\\ ""} $instance] [string map {\\ ""} $pin]]
        }
        dict set nets $net $members
      }
      BLOCKAGES {
        if {[regexp {PLACEMENT.*\+ SOFT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $item -> bx0 by0 bx1 by1]} {
          lappend blockages [list [expr {double($bx0) / $dbu}] [expr {double($by0) / $dbu}] \
            [expr {double($bx1) / $dbu}] [expr {double($by1) / $dbu}]]
        }
      }
    }
  }
  dict set def components $components
  dict set def pins $pins
  dict set def nets $nets
  dict set def blockages $blockages
  dict set def supply_layers $supply_layers
  return $def
}

if {[catch {
  set placed [read_def $placed_def]
  set floorplan [read_def $floorplan_def]
} message]} {
  verdict inputs 0 "DEF cannot be read: $message"
  finish
}
set components [dict get $placed components]
lassign [dict get $placed die] die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core_x0 [expr {$die_x0 + [setting CORE_MARGIN_X]}]
set core_y0 [expr {$die_y0 + [setting CORE_MARGIN_Y]}]
set core_x1 [expr {$die_x1 - [setting CORE_MARGIN_X]}]
set core_y1 [expr {$die_y1 - [setting CORE_MARGIN_Y]}]

proc size_of {master} {
  global master_size
  if {![dict exists $master_size $master]} {
    error "no LEF size for $master"
  }
  return [dict get $master_size $master]
}
proc is_macro {master} {
  expr {$master in [setting SRAM_MASTERS]}
}
proc box_of {name} {
  global components
  lassign [dict get $components $name] master status x y orient
  lassign [size_of $master] width height
  if {$orient in {E W FE FW}} {
    lassign [list $height $width] width height
  }
  return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}
proc near {a b {tolerance 0.01}} {
  expr {abs($a - $b) <= $tolerance}
}

# DIE AND UTILIZATION
verdict die_size [expr {[near $die_width [setting DIE_WIDTH]] && [near $die_height [setting DIE_HEIGHT]]}] \
  [format "%.2f x %.2f um, settings %s x %s" $die_width $die_height [setting DIE_WIDTH] [setting DIE_HEIGHT]]
set aspect [expr {$die_width / $die_height}]
verdict die_aspect [expr {abs($aspect / [setting DIE_ASPECT_RATIO] - 1.0) < 0.002}] \
  [format "width over height %.4f, plan %s" $aspect [setting DIE_ASPECT_RATIO]]

set used 0.0
foreach {name record} [dict get $floorplan components] {
  lassign [size_of [lindex $record 0]] width height
  set used [expr {$used + $width * $height}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * $used / $core_area}]
verdict utilization [expr {abs($utilization - [setting CORE_UTILIZATION]) <= 1.0}] \
  [format "%.2f %% of the core by cells, taps and macros at the floorplan, plan %s %%" \
    $utilization [setting CORE_UTILIZATION]]

# MACROS
set macros [dict create]
foreach {name record} $components {
  if {[is_macro [lindex $record 0]]} {
    dict set macros $name $record
  }
}
set plan [dict create]
set unknown {}
foreach name [dict keys $macros] {
  if {[regexp {u_ctx_([ab])[./].*u_bank([0-3])[./]} $name -> side bank]} {
    dict set plan $name [list engine_$side $bank [expr {$bank < 2 ? "N" : "FS"}]]
  } elseif {[regexp {u_corr[./].*u_bank([01])[./]} $name -> bank]} {
    dict set plan $name [list corr $bank [expr {$bank == 0 ? "N" : "FS"}]]
  } else {
    lappend unknown $name
  }
}
verdict macro_count [expr {[dict size $plan] == 10 && [llength $unknown] == 0}] \
  "[dict size $plan] macros in the plan, others: $unknown"

set outside {}
set off_grid {}
set turned {}
set loose {}
set off_rows {}
dict for {name record} $macros {
  lassign $record master status x y orient
  lassign [box_of $name] bx0 by0 bx1 by1
  if {$bx0 < $core_x0 - 0.001 || $by0 < $core_y0 - 0.001 || $bx1 > $core_x1 + 0.001 || $by1 > $core_y1 + 0.001} {
    lappend outside $name
  }
  foreach value [list $x $y] {
    if {abs($value * 200 - round($value * 200)) > 1e-6} {
      lappend off_grid $name
    }
  }
  if {$status ni {FIXED FIRM}} {
    lappend loose $name
  }
  if {[dict exists $plan $name] && $orient ne [lindex [dict get $plan $name] 2]} {
    lappend turned "$name $orient"
  }
  set grid [setting MACRO_TOP_GRID]
  set above [expr {$by1 - floor($by1 / $grid) * $grid}]
  if {$above < 0.8 || $above > 1.5} {
    lappend off_rows [format "%s top %.2f" $name $by1]
  }
}
verdict macros_inside [expr {[llength $outside] == 0}] "outside the core: $outside"
verdict macros_on_grid [expr {[llength $off_grid] == 0}] "off the 5 nm grid: $off_grid"
verdict macros_fixed [expr {[llength $loose] == 0}] "not fixed: $loose"
verdict macro_orientation [expr {[llength $turned] == 0}] "R0 (N) lower and MX (FS) upper banks; turned: $turned"
verdict macro_top_edges [expr {[llength $off_rows] == 0}] "upper edges 0.8 to 1.5 um above a multiple of [setting MACRO_TOP_GRID] um; off: $off_rows"

# Engine A stands north of engine B in the east band, the correlator in the
# centre-west band, each pair of an engine in two columns.
set bands_ok 1
set band_detail {}
proc plan_box {key bank} {
  global plan
  dict for {name entry} $plan {
    if {[lindex $entry 0] eq $key && [lindex $entry 1] == $bank} {
      return [box_of $name]
    }
  }
  return ""
}
foreach key {engine_a engine_b corr} banks {{0 1 2 3} {0 1 2 3} {0 1}} {
  foreach bank $banks {
    if {[plan_box $key $bank] eq ""} {
      set bands_ok 0
      lappend band_detail "$key bank $bank missing"
    }
  }
}
if {$bands_ok} {
  set a_low [expr {min([lindex [plan_box engine_a 0] 1], [lindex [plan_box engine_a 1] 1])}]
  set b_high [expr {max([lindex [plan_box engine_b 2] 3], [lindex [plan_box engine_b 3] 3])}]
  if {$a_low <= $b_high} {
    set bands_ok 0
    lappend band_detail "engine A is not north of engine B"
  }
  foreach key {engine_a engine_b} {
    if {[lindex [plan_box $key 0] 3] > [lindex [plan_box $key 2] 1] ||
        [lindex [plan_box $key 1] 3] > [lindex [plan_box $key 3] 1]} {
      set bands_ok 0
      lappend band_detail "$key: R0 banks are not below the MX banks"
    }
    if {[lindex [plan_box $key 0] 2] > [lindex [plan_box $key 1] 0]} {
      set bands_ok 0
      lappend band_detail "$key: bank 0 is not west of bank 1"
    }
  }
  set corr_east [expr {max([lindex [plan_box corr 0] 2], [lindex [plan_box corr 1] 2])}]
  set corr_west [expr {min([lindex [plan_box corr 0] 0], [lindex [plan_box corr 1] 0])}]
  set engine_west [expr {min([lindex [plan_box engine_a 0] 0], [lindex [plan_box engine_b 0] 0])}]
  if {$corr_east >= $engine_west || $corr_west < $core_x0 + [setting WEST_BAND]} {
    set bands_ok 0
    lappend band_detail "the correlator is not between the west band and the engines"
  }
}
verdict macro_bands $bands_ok "west to east: lanes, correlator, engines; $band_detail"

# Channels: macros stay at least the least spacing apart, and a macro
# leaves the core edge either flush or with room for tapped rows.
set narrow {}
set names [dict keys $macros]
for {set i 0} {$i < [llength $names]} {incr i} {
  lassign [box_of [lindex $names $i]] ax0 ay0 ax1 ay1
  foreach {edge gap} [list west [expr {$ax0 - $core_x0}] south [expr {$ay0 - $core_y0}] \
      east [expr {$core_x1 - $ax1}] north [expr {$core_y1 - $ay1}]] {
    if {$gap > 0.001 && $gap < [setting ROW_MIN_CHANNEL]} {
      lappend narrow [format "%s %s edge %.2f" [lindex $names $i] $edge $gap]
    }
  }
  for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
    lassign [box_of [lindex $names $j]] bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {max($gap_x, $gap_y) < [setting MACRO_MIN_SPACING]} {
      lappend narrow [format "%s to %s %.2f" [lindex $names $i] [lindex $names $j] [expr {max($gap_x, $gap_y)}]]
    }
  }
}
verdict macro_channels [expr {[llength $narrow] == 0}] \
  "at least [setting MACRO_MIN_SPACING] um apart and [setting ROW_MIN_CHANNEL] um or flush at the core edge; narrow: [lrange $narrow 0 4]"

# KEEP-OUTS
set halo [setting MACRO_HALO]
set halo_boxes {}
foreach name $names {
  lassign [box_of $name] x0 y0 x1 y1
  lappend halo_boxes [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set intruders {}
foreach {name record} $components {
  if {[is_macro [lindex $record 0]]} {
    continue
  }
  lassign [box_of $name] x0 y0 x1 y1
  foreach box $halo_boxes {
    lassign $box hx0 hy0 hx1 hy1
    if {$x0 < $hx1 - 0.001 && $x1 > $hx0 + 0.001 && $y0 < $hy1 - 0.001 && $y1 > $hy0 + 0.001} {
      lappend intruders $name
      break
    }
  }
}
verdict macro_halos [expr {[llength $intruders] == 0}] \
  "no cell within $halo um of a macro; inside: [llength $intruders] [lrange $intruders 0 4]"

set open_channels 0
if {$bands_ok} {
  foreach key {engine_a engine_b} {
    foreach {west east} {0 1 2 3} {
      lassign [plan_box $key $west] wx0 wy0 wx1 wy1
      lassign [plan_box $key $east] ex0 ey0 ex1 ey1
      set covered 0
      foreach blockage [dict get $placed blockages] {
        lassign $blockage bx0 by0 bx1 by1
        if {$bx0 <= $wx1 + 0.01 && $bx1 >= $ex0 - 0.01 && $by0 <= $wy0 + 0.01 && $by1 >= $wy1 - 0.01} {
          set covered 1
        }
      }
      if {!$covered} {
        incr open_channels
      }
    }
  }
}
verdict channel_blockages [expr {$bands_ok && $open_channels == 0}] \
  "soft placement blockages over the four column channels of the engines; uncovered: $open_channels"

# PINS
set pins [dict get $placed pins]
set side_of [dict create]
set pin_faults {}
dict for {name record} $pins {
  lassign $record layer x y direction
  if {$name in {VDD VSS}} {
    continue
  }
  if {$x eq ""} {
    lappend pin_faults "$name unplaced"
    continue
  }
  if {$layer ni [list [setting PIN_HOR_LAYER] [setting PIN_VER_LAYER]]} {
    lappend pin_faults "$name on $layer"
  }
  if {$x <= $die_x0 + 1.0} {
    dict set side_of $name west
  } elseif {$x >= $die_x1 - 1.0} {
    dict set side_of $name east
  } elseif {$y <= $die_y0 + 1.0} {
    dict set side_of $name south
  } elseif {$y >= $die_y1 - 1.0} {
    dict set side_of $name north
  } else {
    lappend pin_faults "$name inside the die"
  }
}
verdict pin_layers [expr {[llength $pin_faults] == 0}] \
  "signal pins on [setting PIN_VER_LAYER] and [setting PIN_HOR_LAYER] at the die edge; faults: [lrange $pin_faults 0 4]"

proc pins_matching {pattern} {
  global pins
  set names {}
  foreach name [dict keys $pins] {
    if {[regexp $pattern $name]} {
      lappend names $name
    }
  }
  return $names
}
set side_faults {}
foreach {pattern side} {
  {^(lane[0-3]_|rclk[0-3]$|rst_rclk[0-3]_n$)} west
  {^trace_} east
  {^(apb_|pclk$|rst_pclk_n$|core_clk$|rst_core_n$)} north
  {^(scan_|test_mode$)} south
} {
  set group [pins_matching $pattern]
  if {[llength $group] == 0} {
    lappend side_faults "no pin matches $pattern"
  }
  foreach name $group {
    if {![dict exists $side_of $name] || [dict get $side_of $name] ne $side} {
      lappend side_faults "$name not $side"
    }
  }
}
foreach name [pins_matching {^trace_}] {
  if {[lindex [dict get $pins $name] 2] < ($die_y0 + $die_y1) / 2.0} {
    lappend side_faults "$name in the south half"
  }
}
set lane_floor {}
for {set lane 0} {$lane < 4} {incr lane} {
  set group [pins_matching "^(lane${lane}_|rclk${lane}\$|rst_rclk${lane}_n\$)"]
  set ys {}
  foreach name $group {
    lappend ys [lindex [dict get $pins $name] 2]
  }
  if {[llength $ys] == 0} {
    lappend side_faults "no pins of lane $lane"
    continue
  }
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set quarter_top [expr {$die_y1 - $lane * $die_height / 4.0}]
  if {$high > $quarter_top || $low < $quarter_top - $die_height / 4.0} {
    lappend side_faults "lane $lane outside its quarter of the west edge"
  }
  if {$lane > 0 && $high >= $lane_floor} {
    lappend side_faults "lane $lane not south of lane [expr {$lane - 1}]"
  }
  set lane_floor $low
}
verdict pin_sides [expr {[llength $side_faults] == 0}] \
  "lanes 0 to 3 north to south on the west edge, trace east in the north half, APB and clocks north, scan south; faults: [lrange $side_faults 0 4]"

# SCAN CHAINS
# Connectivity from the DEF nets; drivers by the LEF pin directions.
set nets [dict get $placed nets]
set pin_net [dict create]
set port_net [dict create]
dict for {net members} $nets {
  foreach member $members {
    lassign $member instance pin
    if {$instance eq "PIN"} {
      dict set port_net $pin $net
    } else {
      dict set pin_net $instance,$pin $net
    }
  }
}
proc master_of {instance} {
  global components
  lindex [dict get $components $instance] 0
}
proc is_output {instance pin} {
  global pin_direction
  set master [master_of $instance]
  expr {[dict exists $pin_direction $master $pin] && [dict get $pin_direction $master $pin] eq "OUTPUT"}
}
proc is_register {instance} {
  regexp {^sky130_fd_sc_hd__s?e?df} [master_of $instance]
}
proc is_scan_register {instance} {
  global pin_direction
  dict exists $pin_direction [master_of $instance] SCD
}
proc is_repeater {instance} {
  regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)} [master_of $instance]
}
proc net_of {instance pin} {
  global pin_net
  if {[dict exists $pin_net $instance,$pin]} {
    return [dict get $pin_net $instance,$pin]
  }
  return ""
}
proc driver_of {net} {
  global nets
  foreach member [dict get $nets $net] {
    lassign $member instance pin
    if {$instance eq "PIN"} {
      return [list PIN $pin]
    }
    if {[is_output $instance $pin]} {
      return $member
    }
  }
  return ""
}
proc output_nets {instance} {
  global pin_direction
  set outputs {}
  dict for {pin direction} [dict get $pin_direction [master_of $instance]] {
    if {$direction eq "OUTPUT" && [net_of $instance $pin] ne ""} {
      lappend outputs [net_of $instance $pin]
    }
  }
  return $outputs
}
proc clock_root {instance} {
  set net [net_of $instance CLK]
  for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
    lassign [driver_of $net] source pin
    if {$source eq ""} {
      return ""
    }
    if {$source eq "PIN"} {
      return $pin
    }
    if {[net_of $source CLK] ne ""} {
      set net [net_of $source CLK]
    } elseif {[is_repeater $source]} {
      set net [net_of $source A]
    } else {
      return ""
    }
  }
  return ""
}
proc data_source {instance} {
  set net [net_of $instance D]
  for {set depth 0} {$depth < 8 && $net ne ""} {incr depth} {
    lassign [driver_of $net] source pin
    if {$source eq "" || $source eq "PIN" || ![is_repeater $source]} {
      return $source
    }
    set net [net_of $source A]
  }
  return ""
}
proc sync_scope {name} {
  if {![string match -nocase *sync* $name]} {
    return ""
  }
  return [string range $name 0 [expr {[string last . $name] - 1}]]
}
proc sync_first_stage {instance} {
  set source [data_source $instance]
  if {$source eq "" || $source eq "PIN"} {
    return 0
  }
  if {[string match *conb* [master_of $source]]} {
    return 1
  }
  if {![is_register $source]} {
    return 0
  }
  if {[clock_root $source] ne [clock_root $instance]} {
    return 1
  }
  set scope [sync_scope $instance]
  expr {$scope ne "" && [sync_scope $source] ne $scope}
}

# The next link of a chain: the SCD pin or the scan_out port reached from a
# net, through repeaters and the AND with scan_en that gates each scan_out.
proc next_links {net} {
  global nets
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach member [dict get $nets $net] {
      lassign $member instance pin
      if {$instance eq "PIN"} {
        if {[string match scan_out* $pin]} {
          lappend found [list PIN $pin]
        }
      } elseif {$pin eq "SCD"} {
        lappend found [list $instance SCD]
      } elseif {$pin eq "A" && ([is_repeater $instance] || [string match scan_out_gate_* $instance])} {
        lappend pending {*}[output_nets $instance]
      }
    }
  }
  return $found
}

set chain_count 13
set chain_clock [dict create 12 pclk]
for {set chain 0} {$chain < 8} {incr chain} {
  dict set chain_clock $chain core_clk
}
for {set lane 0} {$lane < 4} {incr lane} {
  dict set chain_clock [expr {8 + $lane}] rclk$lane
}
set on_chain [dict create]
set chain_faults {}
set chain_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $port_net scan_in\[$chain\]]} {
    lappend chain_faults "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [dict get $port_net scan_in\[$chain\]]
  set length 0
  set last ""
  set domains {}
  while 1 {
    set links [next_links $net]
    if {[llength $links] != 1} {
      lappend chain_faults "chain $chain branches or stops after $length flops ([llength $links] links)"
      break
    }
    lassign [lindex $links 0] instance pin
    if {$instance eq "PIN"} {
      if {$pin ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at $pin"
      }
      break
    }
    if {[dict exists $on_chain $instance]} {
      lappend chain_faults "chain $chain loops at $instance"
      break
    }
    dict set on_chain $instance $chain
    incr length
    set last $instance
    set domain [clock_root $instance]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set net [net_of $instance Q]
    if {$net eq ""} {
      lappend chain_faults "chain $chain: $instance has no Q net"
      break
    }
  }
  lappend chain_lengths $length
  if {$domains ne [list [dict get $chain_clock $chain]]} {
    lappend chain_faults "chain $chain clocked by $domains, plan [dict get $chain_clock $chain]"
  }
  if {$last ne "" && [sync_first_stage $last]} {
    lappend chain_faults "chain $chain ends on a synchronizer's first stage ($last)"
  }
}
set missing 0
foreach {name record} $components {
  if {[is_scan_register $name] && ![dict exists $on_chain $name]} {
    incr missing
  }
}
verdict scan_chains [expr {[llength $chain_faults] == 0}] \
  "$chain_count chains of $chain_lengths flops, one clock each; faults: [lrange $chain_faults 0 4]"

# REGISTERS WITHOUT SCAN
# Each must be listed for this release. A listed register that the release
# should hold and does not is a fault too, since the list then no longer
# describes the layout.
set scan_exceptions {}
if {$exceptions_file ne ""} {
  source $exceptions_file
}
set listed [dict create]
foreach {pattern first reason} $scan_exceptions {
  if {$release ne "" && [package vcompare $release $first] >= 0} {
    dict set listed $pattern 0
  }
}
set plain {}
set unlisted {}
foreach {name record} $components {
  if {[is_register $name] && ![is_scan_register $name]} {
    lappend plain $name
    set match ""
    foreach pattern [dict keys $listed] {
      if {[string match $pattern $name]} {
        set match $pattern
      }
    }
    if {$match eq ""} {
      lappend unlisted $name
    } else {
      dict incr listed $match
    }
  }
}
set absent {}
dict for {pattern count} $listed {
  if {$count == 0} {
    lappend absent $pattern
  }
}
verdict scan_coverage [expr {$missing == 0 && [llength $unlisted] == 0 && [llength $absent] == 0 && [dict size $on_chain] > 0}] \
  "[dict size $on_chain] scan flops on chains, $missing off every chain, [llength $plain] registers without scan ([dict size $listed] listed for release $release); not listed: [lrange $unlisted 0 4]; listed but absent: $absent"

# Faults that single-capture patterns cannot test around each listed
# register, as an estimate: its own pins, the repeaters on its output, and
# the input pin that its value reaches and the output pin of each first
# logic cell behind them, two stuck-at faults a pin.
proc exception_faults {register} {
  global nets
  set pins 4
  set pending [list [net_of $register Q]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach member [dict get $nets $net] {
      lassign $member instance pin
      if {$instance eq "PIN" || [is_output $instance $pin]} {
        continue
      }
      if {[is_repeater $instance]} {
        incr pins 2
        lappend pending {*}[output_nets $instance]
      } else {
        incr pins 2
      }
    }
  }
  expr {2 * $pins}
}
foreach name $plain {
  if {$name ni $unlisted} {
    puts "NOTE scan exception $name: about [exception_faults $name] stuck-at faults untestable by single-capture patterns (estimate)"
  }
}

# LAYERS
set layer_faults {}
foreach {name value} {MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4 PDN_STRAP_LAYERS {met4 met5} PDN_PIN_LAYER met5} {
  if {[setting $name] ne $value} {
    lappend layer_faults "$name is [setting $name], plan $value"
  }
}
set supply_layers [dict keys [dict get $placed supply_layers]]
foreach layer $supply_layers {
  if {$layer ni {met1 met4 met5}} {
    lappend layer_faults "supply wires on $layer"
  }
}
foreach layer {met1 met4 met5} {
  if {$layer ni $supply_layers} {
    lappend layer_faults "no supply wires on $layer"
  }
}
foreach {name record} $pins {
  if {$name in {VDD VSS} && [lindex $record 0] ne [setting PDN_PIN_LAYER]} {
    lappend layer_faults "$name pins on [lindex $record 0]"
  }
}
verdict routing_layers [expr {[llength $layer_faults] == 0}] \
  "signals met1 to met4, rails met1, straps met4 and met5, supply pins met5; faults: $layer_faults"

finish
