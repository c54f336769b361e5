# Clock arrival at the register files and at their launching and capturing flops, for one corner

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

proc fail {message} {
  puts "clock report: FAIL, $message"
  exit 1
}

proc env_or {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set corner [env_or CLOCK_CORNER slow]
set database [env_or CLOCK_DB $build_dir/6_final.odb]
set parasitics [env_or CLOCK_PARASITICS extract]
set report_dir [env_or CLOCK_REPORT_DIR $build_dir/reports]
set insertion_limit [env_or CLOCK_INSERTION_LIMIT_PS 380]
set skew_limit [env_or CLOCK_SKEW_LIMIT_PS 60]
set macro_count [env_or CLOCK_MACRO_COUNT 34]
set gate_count [env_or CLOCK_MACRO_GATES 42]

if {$corner ni $corners} {
  fail "corner '$corner' is not one of $corners"
}
if {![file isfile $database]} {
  fail "no database $database"
}
if {$parasitics ni {extract placement}} {
  fail "parasitics '$parasitics' are neither extract nor placement"
}
if {![string is integer -strict $gate_count] || $gate_count < 0} {
  fail "CLOCK_MACRO_GATES '$gate_count' is not a count"
}

# One corner a session
define_corners $corner
foreach lib $corner_libs($corner) {
  read_liberty -corner $corner $lib
}
read_db $database
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# Arrivals are the corner's own, without the on-chip derates of the constraints.
unset_timing_derate

# Parasitics: extracted from the routed wires, or estimated from placement before routing
set block [ord::get_db_block]
if {$parasitics eq "extract"} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [string match *clk* [$net getName]]} {
      if {[$net getWire] ne "NULL"} {
        incr routed
      }
    }
  }
  if {$routed == 0} {
    fail "$database has no routed clock net to extract"
  }
  define_process_corner -ext_model_index 0 X
  if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
    fail "extraction refused $database: $message"
  }
  close [file tempfile spef clock_report_$corner.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value]} {
    return ""
  }
  return $value
}

proc clock_of {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  get_full_name [lindex $clocks 0]
}

# Clock pin of the register or macro that owns a data pin
proc owner_clock_pin {pin} {
  set inst [get_cells -of_objects $pin]
  foreach name {CLK rclk wclk} {
    set clock_pin [get_pins -quiet [get_full_name $inst]/$name]
    if {[llength $clock_pin] == 1} {
      if {$name eq "CLK"} {
        return $clock_pin
      }
      # a macro's data pin belongs to the clock of its port
      set port [string index [get_property $pin lib_pin_name] 0]
      return [get_pins [get_full_name $inst]/${port}clk]
    }
  }
  return ""
}

# Clock gate in the path to a pin: the first integrated gate on the walk back through buffers and inverters.
# The walk ends without one at a port or at any other cell.
proc clock_gate_of {pin} {
  for {set hops 0} {$hops < 64} {incr hops} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      return ""
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set lib_cell [get_property $cell liberty_cell]
    if {[get_property $lib_cell is_clock_gate]} {
      return $driver
    }
    if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
      return ""
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return ""
}

# Register files
set macros {}
foreach cell [get_cells -hierarchical *] {
  if {[string match fakeregfile_* [get_property $cell ref_name]]} {
    lappend macros [get_full_name $cell]
  }
}
set macros [lsort $macros]
if {[llength $macros] != $macro_count} {
  fail "[llength $macros] register files found, $macro_count expected"
}

set pair_lines {}
set gates [dict create]
set ungated {}
set worst_skew 0.0
set worst_pair ""
# Bank clock gates, each with the flops behind it through its own buffers
set bank_flops [dict create]
set flop_bank [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match *.g_bank.* [$inst getName]]} {
    continue
  }
  set flops {}
  set queue [list [[$inst findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        lappend queue [[$load findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops [$iterm getName]
        dict set flop_bank [string map {\\ ""} [$iterm getName]] [$inst getName]
      }
    }
  }
  dict set bank_flops [$inst getName] $flops
}

set pairs 0
set summary {}
set gated_write_lead ""
foreach macro $macros {
  foreach port {r w} {
    set macro_clock [get_pins $macro/${port}clk]
    set macro_arrival [arrival $macro_clock]
    if {$macro_arrival eq ""} {
      fail "no clock arrival at $macro/${port}clk"
    }
    set domain [clock_of $macro_clock]

    set gate [clock_gate_of $macro_clock]
    if {$gate eq ""} {
      set gate_name none
      set gate_arrival -
      lappend ungated $macro/${port}clk
    } else {
      set gate_name [get_full_name [get_cells -of_objects $gate]]
      set gate_arrival [arrival $gate]
      if {$gate_arrival eq ""} {
        fail "no clock arrival at [get_full_name $gate]"
      }
      set gate_arrival [format %.1f $gate_arrival]
      dict set gates $gate_name 1
    }

    # launching flops: registers in the fan-in of the port's inputs
    set launchers [dict create]
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
      set name [get_property $pin lib_pin_name]
      if {[string index $name 0] ne $port || $name eq "${port}clk"} {
        continue
      }
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} {
          dict set launchers [get_full_name $start] $start
        }
      }
    }

    # capturing flops: registers in the fan-out of the read data
    set capturers [dict create]
    if {$port eq "r"} {
      foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == output"] {
        foreach end [get_fanout -from $pin -endpoints_only -flat] {
          if {[get_property $end direction] ne "input" || [get_property $end is_port]} {
            continue
          }
          set clock_pin [owner_clock_pin $end]
          if {$clock_pin ne ""} {
            dict set capturers [get_full_name $clock_pin] $clock_pin
          }
        }
      }
    }

    set row [list $macro/${port}clk $macro_arrival]
    foreach {role group} [list launch $launchers capture $capturers] {
      set low ""
      set high ""
      set worst ""
      set count 0
      dict for {name pin} $group {
        if {[clock_of $pin] ne $domain} {
          continue
        }
        set value [arrival $pin]
        if {$value eq ""} {
          fail "no clock arrival at $name"
        }
        set skew [expr {$role eq "launch" ? $macro_arrival - $value : $value - $macro_arrival}]
        if {$role eq "launch" && $port eq "w" && [dict exists $flop_bank [string map {\\ ""} $name]]} {
          set lead [expr {$value - $macro_arrival}]
          if {$gated_write_lead eq "" || $lead < [lindex $gated_write_lead 0]} {
            set gated_write_lead [list $lead $macro/wclk $name]
          }
        }
        lappend pair_lines [format "%-10s %-48s %-7s %-60s %8.1f %8.1f %8.1f" $role $macro/${port}clk \
          [format %.1f $macro_arrival] $name $value $skew [expr {abs($skew)}]]
        incr count
        incr pairs
        if {$low eq "" || $value < $low} { set low $value }
        if {$high eq "" || $value > $high} { set high $value }
        if {$worst eq "" || abs($skew) > abs($worst)} { set worst $skew }
        if {abs($skew) > $worst_skew} {
          set worst_skew [expr {abs($skew)}]
          set worst_pair "$name to $macro/${port}clk"
        }
      }
      if {$count == 0} {
        lappend row 0 - - -
      } else {
        lappend row $count [format %.1f $low] [format %.1f $high] [format %.1f $worst]
      }
    }
    lappend row $gate_name $gate_arrival
    lappend summary $row
  }
}

# Insertion at every register and register file clock pin
set insertion_pins [concat [all_registers -clock_pins] [get_pins -quiet [lmap macro $macros {list $macro/rclk $macro/wclk}]]]
set worst_insertion 0.0
set worst_insertion_pin ""
set insertion_count 0
# Spare flops have their clock pin tied low and take no clock
set spare_pins 0
foreach pin [get_pins $insertion_pins] {
  if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
    incr spare_pins
    continue
  }
  set value [arrival $pin]
  if {$value eq ""} {
    continue
  }
  incr insertion_count
  if {$value > $worst_insertion} {
    set worst_insertion $value
    set worst_insertion_pin [get_full_name $pin]
  }
}
if {$insertion_count == 0} {
  fail "no clock arrival at any register"
}

# Per-pin table, small enough to keep with a run, and every pair
file mkdir $report_dir
set source "[file tail $database], $corner corner ($corner_tag($corner) libraries), parasitics: $parasitics"
set totals [list \
  [format "Insertion: %d clock pins, largest %.1f ps at %s (limit %s ps)" $insertion_count $worst_insertion \
    $worst_insertion_pin $insertion_limit] \
  [format "Skew: %d pairs, largest %.1f ps, %s (limit %s ps)" $pairs $worst_skew $worst_pair $skew_limit] \
  [format "Clock gates: %d drive the register file clock pins, %d pins have none (%d gates expected)" \
    [dict size $gates] [llength $ungated] $gate_count]]
if {$gated_write_lead ne ""} {
  lappend totals [format "Write clock lead over flops behind bank gates: %.1f ps at least, %s ahead of %s" \
    {*}$gated_write_lead]
}

set table_path $report_dir/clock_table_$corner.txt
set pairs_path $report_dir/clock_pairs_$corner.txt
set table [open $table_path w]
puts $table "# generated by scripts/clock_report.tcl (make check-clocks); every pair is in $pairs_path"
puts $table "Clock arrival at the register files of $source"
puts $table "Arrivals in ps are the late rising arrival without derates. Skew is the capturing clock pin's arrival less"
puts $table "the launching one's. The gate is the clock gate in the path to the pin, with the arrival at its output."
puts $table ""
puts $table [format "%-48s %8s | %6s %8s %8s %8s | %6s %8s %8s %8s | %8s  %s" "clock pin" arrival \
  launch min max skew capture min max skew "gate at" gate]
foreach row $summary {
  lassign $row pin value launch_count launch_low launch_high launch_skew capture_count capture_low capture_high \
    capture_skew gate_name gate_arrival
  puts $table [format "%-48s %8.1f | %6s %8s %8s %8s | %6s %8s %8s %8s | %8s  %s" $pin $value \
    $launch_count $launch_low $launch_high $launch_skew $capture_count $capture_low $capture_high $capture_skew \
    $gate_arrival $gate_name]
}
puts $table ""
foreach line $totals {
  puts $table $line
}
close $table

set table [open $pairs_path w]
puts $table "# generated by scripts/clock_report.tcl (make check-clocks)"
puts $table "Launching and capturing registers of every register file clock pin, $source"
puts $table ""
puts $table [format "%-10s %-48s %-7s %-60s %8s %8s %8s" role "register file clock pin" arrival "flop clock pin" \
  arrival skew "|skew|"]
foreach line $pair_lines {
  puts $table $line
}
puts $table ""
foreach line $totals {
  puts $table $line
}
close $table

set banks_path $report_dir/clock_banks_$corner.txt
set table [open $banks_path w]
puts $table "# generated by scripts/clock_report.tcl (make check-clocks)"
puts $table "Bank clock gates with the arrival of the flops behind each, $source"
puts $table "Arrivals in ps are the late rising arrival without derates."
puts $table ""
puts $table [format "%-56s %8s %6s %8s %8s %8s %8s" gate "gate at" flops min mean max spread]
set bank_low ""
set bank_high ""
dict for {name flops} $bank_flops {
  set values {}
  foreach flop $flops {
    set value [arrival [get_pins $flop]]
    if {$value eq ""} {
      fail "no clock arrival at $flop"
    }
    lappend values $value
  }
  if {[llength $values] == 0} {
    fail "bank clock gate $name drives no flop"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  if {$bank_low eq "" || $low < $bank_low} { set bank_low $low }
  if {$bank_high eq "" || $high > $bank_high} { set bank_high $high }
  puts $table [format "%-56s %8.1f %6d %8.1f %8.1f %8.1f %8.1f" [string map {.g_bank.u_icg "" \\ ""} $name] \
    [arrival [get_pins $name/CLK]] [llength $values] $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    $high [expr {$high - $low}]]
}
close $table
if {[dict size $bank_flops] > 0} {
  puts [format "clock report %s: %d bank clock gates, their flops from %.1f to %.1f ps, written to %s" $corner \
    [dict size $bank_flops] $bank_low $bank_high [file tail $banks_path]]
}
if {$gated_write_lead ne ""} {
  puts [format "clock report %s: write clock lead over flops behind bank gates %.1f ps at least, %s ahead of %s" \
    $corner {*}$gated_write_lead]
}

puts [format "clock report %s: %d register file clock pins, %d launching and capturing pairs, written to %s and %s" \
  $corner [llength $summary] $pairs $table_path [file tail $pairs_path]]
puts [format "clock report %s: insertion %.1f ps at %s (limit %s ps)" $corner $worst_insertion $worst_insertion_pin \
  $insertion_limit]
puts [format "clock report %s: %d spare flop clock pins, tied low, left out of the insertion" $corner $spare_pins]
puts [format "clock report %s: pair skew %.1f ps, %s (limit %s ps)" $corner $worst_skew $worst_pair $skew_limit]
puts [format "clock report %s: %d clock gates at the register file clock pins, %d pins without one (%d gates expected)" \
  $corner [dict size $gates] [llength $ungated] $gate_count]
set failures {}
if {$pairs == 0} {
  lappend failures "no launching or capturing flop found"
}
if {$worst_insertion > $insertion_limit || $worst_skew > $skew_limit} {
  lappend failures "past the limits at $corner"
}
if {$gate_count > 0 && [llength $ungated] > 0} {
  lappend failures "[llength $ungated] register file clock pins have no clock gate in their path, first [lindex $ungated 0]"
}
if {[dict size $gates] != $gate_count} {
  lappend failures "[dict size $gates] clock gates drive the register file clock pins, $gate_count expected"
}
if {[llength $failures] > 0} {
  fail [join $failures "; "]
}
puts "clock report $corner: pass"
