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

  # Lead of each macro's clock over the flops that launch into it
  foreach corner $corners {
    set leads {}
    dict for {name launch_pins} $macro_launch {
      set launch [lmap pin $launch_pins {clock_arrival $pin $corner}]
      set mean [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
      lappend leads [expr {$mean - [clock_arrival $name/[lindex $macro_clock_names 0] $corner]}]
    }
    puts [format "cts: %s macro clock lead over launching flops %.1f to %.1f ps" $corner \
      [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
  }

  # Clock gates against the other registers
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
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
  unset_case_analysis [get_ports scan_en]
  foreach corner $corners {
    puts "cts: $corner hold WNS with scan_en free [worst_slack min $corner] ps"
  }
  set_case_analysis 0 [get_ports scan_en]
}
