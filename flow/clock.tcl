# Clock tree helpers: arrivals, tree nets, macro clock feeds and the stage's figures

source $flow_dir/scan.tcl

proc object_name {object} {
  if {[catch {get_full_name $object} name]} {
    set name [$object getName]
  }
  return $name
}

# Late arrival of the rising clock edge at a pin, in ps
proc clock_arrival {pin {corner slow} {side late}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin"
  }
  return [set $side]
}

# Nets of a clock tree from its root through buffers, not through clock gates
proc clock_tree_nets {root} {
  set block [ord::get_db_block]
  set found [list $root]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [$output getName] ni $found} {
        lappend found [$output getName]
        lappend queue [$output getName]
      }
    }
  }
  return $found
}

# Mean arrival at the registers that a tree's nets reach, from a sample of them
proc mean_sink_arrival {nets {sample 64}} {
  set block [ord::get_db_block]
  set pins {}
  foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend pins [$iterm getName]
      }
    }
  }
  set step [expr {max(1, [llength $pins] / $sample)}]
  set arrivals {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend arrivals [clock_arrival [lindex $pins $index]]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Register file clock gates: every clock gate whose output drives macro clock pins, with those pins
proc macro_clock_gates {} {
  set block [ord::get_db_block]
  set gates [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} continue
      set iterm
    }]
    if {[llength $pins] > 0} {
      dict set gates [$inst getName] $pins
    }
  }
  return $gates
}

# Faults of the register file clocking: a macro clock pin that no clock gate drives alone, a gate that
# drives nothing or mixes read and write pins, or a gate count other than the expected one
proc macro_clock_faults {expected} {
  global macro_clock_names
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin $macro_clock_names {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$iterm getName] is not connected"
        continue
      }
      set drivers [lmap other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set other
      }]
      if {[llength $drivers] != 1 || [[$drivers getMTerm] getName] ne "GCLK"} {
        lappend faults "[$iterm getName] is on [$net getName], which no clock gate drives alone"
      }
    }
  }
  set gates [macro_clock_gates]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
      lappend faults "clock gate [$inst getName] drives nothing"
    }
  }
  dict for {name pins} $gates {
    set kinds [lsort -unique [lmap iterm $pins {[$iterm getMTerm] getName}]]
    if {[llength $kinds] != 1} {
      lappend faults "clock gate $name drives both [join $kinds { and }]"
    }
    foreach iterm [[[[$block findInst $name] findITerm GCLK] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$inst getName] ne $name && ![[$inst getMaster] isBlock]} {
        lappend faults "clock gate $name also drives [$iterm getName]"
      }
    }
  }
  if {[dict size $gates] != $expected} {
    lappend faults "[dict size $gates] register file clock gates, $expected expected"
  }
  return $faults
}

# Worst slack over all path groups at one corner
proc worst_slack {side corner} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end]
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {([-0-9.]+) \((VIOLATED|MET)\)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc report_clock_figures {macro_clock_pins macro_launch hold_area hold_count} {
  global corners macro_clock_names
  set block [ord::get_db_block]

  # Lead of each register file clock pin over the flops that launch into its port, and of each read clock
  # over the flops that capture its data
  foreach corner $corners {
    foreach role {launch capture} {
      set leads {}
      dict for {pin flops} [dict get $macro_launch $role] {
        if {[llength $flops] == 0} {
          continue
        }
        set arrivals [lmap flop $flops {clock_arrival $flop $corner}]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        lappend leads [expr {$mean - [clock_arrival $pin $corner]}]
      }
      puts [format "cts: %s register file clock lead over %s flops %.1f to %.1f ps" $corner \
        [expr {$role eq "launch" ? "launching" : "capturing"}] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    }
  }

  # Clock gates against the other registers
  set macro_gates [macro_clock_gates]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $macro_gates [$inst getName]]} {
      set gated [clock_tree_nets [[[$inst findITerm GCLK] getNet] getName]]
      puts [format "cts: slow mean arrival behind %s %.1f ps" [$inst getName] [mean_sink_arrival $gated]]
    }
  }

  # Insertion and spread at the flops and at the macro clock pins
  foreach corner $corners {
    set flops {}
    foreach pin [get_pins [all_registers -clock core_clk -clock_pins]] {
      set name [get_full_name $pin]
      if {[[[[$block findITerm $name] getInst] getMaster] isBlock]} {
        continue
      }
      lappend flops [clock_arrival $name $corner]
    }
    set macros [lmap iterm $macro_clock_pins {clock_arrival [$iterm getName] $corner}]
    puts [format "cts: %s core_clk insertion at flops %.1f to %.1f ps, at macro clock pins %.1f to %.1f ps" $corner \
      [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] \
      [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    set ring [lmap pin [get_pins [all_registers -clock ring_clk -clock_pins]] {clock_arrival [get_full_name $pin] $corner}]
    puts [format "cts: %s ring_clk insertion %.1f to %.1f ps" $corner \
      [tcl::mathfunc::min {*}$ring] [tcl::mathfunc::max {*}$ring]]
  }

  # Skew between launching and capturing registers
  foreach side {setup hold} {
    with_output_to_variable text [list report_clock_skew -$side -digits 1]
    foreach line [split $text \n] {
      if {[regexp {^\s*(Clock|\S+\s+[-0-9.]+\s*$)} $line] || [regexp {skew} $line]} {
        puts "cts: $side skew $line"
      }
    }
  }

  # Hold buffers and SLVT share of the standard cells
  set area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set area [expr {$area + [master_area $master]}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "cts: hold repair added %d cells, %.1f um2, %.2f%% of %.1f um2 of cells" \
    $hold_count $hold_area [expr {100.0 * $hold_area / $area}] $area]
  puts [format "cts: SLVT %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
  foreach corner $corners {
    puts "cts: $corner setup WNS [worst_slack max $corner] ps, hold WNS [worst_slack min $corner] ps"
  }
  each_mode {unset_case_analysis [get_ports scan_en]}
  foreach corner $corners {
    puts "cts: $corner hold WNS with scan_en free [worst_slack min $corner] ps"
  }
  each_mode {set_case_analysis 0 [get_ports scan_en]}
}
