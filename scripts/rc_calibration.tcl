# Compares clock and data arrivals at ss from placement estimates with those
# from an extracted SPEF of the same routed layout. The first session writes
# the extracted arrivals of a sample of clock and data pins; the second
# estimates with each wire setting in turn and prints the error against them.
set build $::env(FLOW_BUILD)
set work $::env(CAL_WORK)
file mkdir $work

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach sram $::env(SRAM_MASTERS) {
  read_lef $build/kit/$sram.lef
}
read_liberty $::env(SLOW_LIB)
foreach sram $::env(SRAM_MASTERS) {
  read_liberty $build/kit/${sram}_TT_1p8V_25C.lib
}
read_def $::env(CAL_DEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

proc late_arrival {pin rising_clock} {
  sta::redirect_string_begin
  report_arrival $pin -digits 4
  set text [sta::redirect_string_end]
  set pattern [expr {$rising_clock ? {\^\)\s+r\s+([-0-9.]+):([-0-9.]+)} : {\)\s+r\s+([-0-9.]+):([-0-9.]+)}}]
  if {[regexp $pattern $text -> early late]} {
    return $late
  }
  return ""
}

# SAMPLE
# Every twentieth register gives its clock and its data pin, and every SRAM
# its clock pins.
set samples {}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    foreach iterm [$inst getITerms] {
      if {[string match clk* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend samples [list clock [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  } elseif {[$master isSequential] && [$inst findITerm D] ne "NULL" && [incr count] % 20 == 0} {
    lappend samples [list clock [$inst getName]/CLK] [list data [$inst getName]/D]
  }
}

# EXTRACTED ARRIVALS
if {$::env(CAL_SESSION) eq "extracted"} {
  read_spef $::env(CAL_SPEF)
  set out [open $work/extracted.txt w]
  foreach sample $samples {
    lassign $sample kind pin
    set time [late_arrival $pin [expr {$kind eq "clock"}]]
    if {$time ne ""} {
      puts $out [list $kind $pin $time]
    }
  }
  close $out
  exit
}

# ESTIMATES
set reference [dict create]
set in [open $work/extracted.txt]
while {[gets $in line] >= 0} {
  lassign $line kind pin time
  dict set reference $pin [list $kind $time]
}
close $in

proc compare {label} {
  estimate_parasitics -placement
  foreach kind {clock data} {
    set count 0
    set sum 0.0
    set worst 0.0
    dict for {pin entry} $::reference {
      lassign $entry entry_kind extracted
      if {$entry_kind ne $kind} {
        continue
      }
      set estimated [late_arrival $pin [expr {$kind eq "clock"}]]
      if {$estimated eq ""} {
        continue
      }
      set error [expr {($estimated - $extracted) / $extracted}]
      set sum [expr {$sum + $error}]
      if {abs($error) > abs($worst)} {
        set worst $error
      }
      incr count
    }
    puts [format "CALIBRATION %-12s %-5s %4d pins  mean %+6.2f%%  worst %+6.2f%%" \
      $label $kind $count [expr {100.0 * $sum / $count}] [expr {100.0 * $worst}]]
  }
}

set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
compare lef-layers

set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RES) -capacitance $::env(CLOCK_WIRE_CAP)
set_wire_rc -signal -resistance $::env(SIGNAL_WIRE_RES) -capacitance $::env(SIGNAL_WIRE_CAP)
compare fitted
