# Scan flop swap and chain stitching, by odb

proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN?x(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive flavor]} {
    return SDF${edge}x${drive}_$flavor
  }
  return ""
}

proc is_flop {master} {
  expr {[$master findMTerm CLK] ne "NULL" && [regexp {^(DFF|SDF)} [$master getName]]}
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

proc scan_swap_growth {} {
  set db [ord::get_db]
  set growth 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin ne ""} {
      set growth [expr {$growth + [master_area [$db findMaster $twin]] - [master_area [$inst getMaster]]}]
    }
  }
  return $growth
}

# Every flop with a scan twin is swapped. The reset synchronizers use flops with an
# asynchronous reset, which have no twin, so they stay as they are and are listed.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master] || [regexp {^SDF} [$master getName]]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      lappend kept "[$inst getName] ([$master getName])"
      continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        dict set pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $pins {
      if {$pin eq "Q"} {
        # DFFHQx4 drives Q; the twin has only QN, so an inverter restores the polarity
        set qn_net [odb::dbNet_create $block ${name}_qn]
        [$scan_flop findITerm QN] connect $qn_net
        set inverter [odb::dbInst_create $block [$db findMaster INVx3_ASAP7_75t_L] ${name}_qinv]
        [$inverter findITerm A] connect $qn_net
        [$inverter findITerm Y] connect $net
      } else {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops, [llength $kept] kept"
  foreach name $kept {
    puts "scan:   kept $name"
  }
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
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
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A synchronizer's first stage samples a flop of the other clock, directly or through
# the few gates of its synchronous reset
proc samples_other_clock {inst domain} {
  set pins [list [$inst findITerm D]]
  for {set depth 0} {$depth < 4 && [llength $pins] > 0} {incr depth} {
    set next {}
    foreach pin $pins {
      set net [$pin getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        set clock [$driver findITerm CLK]
        if {$clock ne "NULL" && [is_flop [$driver getMaster]]} {
          if {[clock_source $clock] ne $domain} {
            return 1
          }
        } else {
          foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
              lappend next $input
            }
          }
        }
      }
    }
    set pins $next
  }
  return 0
}

# Serpentine over bands of rows, north in the west half and south in the east half
proc order_strip {flops band} {
  set xs [lsort -integer [lmap flop $flops {lindex [inst_center $flop] 0}]]
  set split [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach flop $flops {
    lassign [inst_center $flop] x y
    if {$x < $split} {
      lappend west [list $flop $x [expr {$y / $band}]]
    } else {
      lappend east [list $flop $x [expr {$y / $band}]]
    }
  }
  set order {}
  foreach half [list $west $east] direction {increasing decreasing} {
    set rows [dict create]
    foreach item $half {
      dict lappend rows [lindex $item 2] $item
    }
    set forward 1
    foreach row [lsort -integer -$direction [dict keys $rows]] {
      set sense [expr {$forward ? "-increasing" : "-decreasing"}]
      foreach item [lsort -integer $sense -index 1 [dict get $rows $row]] {
        lappend order [lindex $item 0]
      }
      set forward [expr {!$forward}]
    }
  }
  return $order
}

# Nearest neighbour from a start point
proc order_nearest {flops x y} {
  set left $flops
  set order {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $left {
      lassign [inst_center $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $left $best]
    lappend order $flop
    lassign [inst_center $flop] x y
    set left [lreplace $left $best $best]
  }
  return $order
}

proc stitch_scan_chains {chain_file core_clock ring_clock core_chains band_rows} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set band [expr {$band_rows * [$site getHeight]}]

  # Scan flops by clock
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      dict lappend domains [clock_source [$inst findITerm CLK]] $inst
    }
  }
  dict for {clock flops} $domains {
    puts "scan: [llength $flops] scan flops on '$clock'"
    if {$clock ni [list $core_clock $ring_clock]} {
      error "scan flops on an unexpected clock '$clock'"
    }
  }

  # Core chains in strips of equal count, west to east, matched to their ports
  set core [lsort -integer -command {apply {{a b} {
    expr {[lindex [inst_center $a] 0] - [lindex [inst_center $b] 0]}
  }}} [dict get $domains $core_clock]]
  set ports {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend ports [list $chain [lindex [bterm_center [$block findBTerm scan_in\[$chain\]]] 0]]
  }
  set chains [dict create]
  set total [llength $core]
  set strip 0
  foreach port [lsort -integer -index 1 $ports] {
    set first [expr {$strip * $total / $core_chains}]
    set last [expr {($strip + 1) * $total / $core_chains - 1}]
    dict set chains [lindex $port 0] [list $core_clock [order_strip [lrange $core $first $last] $band]]
    incr strip
  }

  # Ring chain from its input port
  lassign [bterm_center [$block findBTerm scan_in\[$core_chains\]]] x y
  dict set chains $core_chains [list $ring_clock [order_nearest [dict get $domains $ring_clock] $x $y]]

  # Wiring
  set enable [[$block findBTerm scan_en] getNet]
  set out [open $chain_file w]
  dict for {chain entry} [lsort -stride 2 -integer -index 0 $chains] {
    lassign $entry clock flops
    set end [expr {[llength $flops] - 1}]
    for {set index $end} {$index > 0 && [samples_other_clock [lindex $flops $index] $clock]} {incr index -1} {}
    if {$index != $end} {
      set moved [lindex $flops $index]
      set flops [lreplace $flops $index $index]
      lappend flops $moved
      puts "scan: chain $chain ends on [[lindex $flops end] getName] to avoid a synchronizer stage"
    }
    set scan_in [$block findBTerm scan_in\[$chain\]]
    set scan_out [$block findBTerm scan_out\[$chain\]]
    set previous [$scan_in getNet]
    foreach flop $flops {
      [$flop findITerm SE] connect $enable
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$flop getName]_qn]
        [$flop findITerm QN] connect $previous
      }
    }
    set tie_net [$scan_out getNet]
    $scan_out connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        set tie [$iterm getInst]
        if {[regexp {^TIE} [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
          odb::dbInst_destroy $tie
        }
      }
      if {[llength [$tie_net getITerms]] == 0} {
        odb::dbNet_destroy $tie_net
      }
    }
    puts $out "chain $chain clock $clock in [$scan_in getName] out [$scan_out getName] length [llength $flops]"
    foreach flop $flops {
      puts $out "  [$flop getName]"
    }
    puts "scan: chain $chain on $clock, [llength $flops] flops"
  }
  close $out
}

# Design-rule repair with scan_en free. While case analysis holds the port, the timer gives the nets behind
# it no slew, and the repair would pass over the scan enable tree, whose slews still count in both modes.
proc repair_design_scan_free {args} {
  each_mode {unset_case_analysis [get_ports scan_en]}
  repair_design_with_case_ports {*}$args
  each_mode {set_case_analysis 0 [get_ports scan_en]}
}
