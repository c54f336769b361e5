# Release 1.3.1: PIX_ERRORS and LOCKED_WRITES stop at 0xFFFFFFFF, made on release 1.3's final database from its
# spare cells alone. No cell is placed, moved or resized and the fill stays. Only the nets whose pins change are
# routed again, incrementally.

set eco_script_dir [file dirname [file normalize [info script]]]
source [file join $eco_script_dir .. flow settings.tcl]
source $flow_dir/clock.tcl
source $eco_script_dir/saturate_settings.tcl
set release_dir [file normalize [expr {[info exists ::env(FBC_RELEASE_BUILD)] ? $::env(FBC_RELEASE_BUILD) : "$root_dir/build/fbc"}]]
set eco_dir $build_dir
file mkdir $eco_dir

# release 1.3's final database
set build_dir $release_dir
open_stage 6_final
set build_dir $eco_dir
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $release_dir/5_2_spares.guide
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc um {value} {
  global units
  format %.2f [expr {double($value) / $units}]
}

# netlist queries

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} [$master getName]]}
}

proc pin_name {iterm} {
  [$iterm getMTerm] getName
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "saturate: [$inst getName]/$pin is not connected"
  }
  $iterm getNet
}

# The 32 registers of a counter, bit 0 first
proc counter_registers {prefix} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "$prefix\[" $name] == 0 && [regexp {^[^\[]*\[(\d+)\]} $name -> bit]} {
      if {[dict exists $found $bit]} {
        error "saturate: two registers for bit $bit of $prefix"
      }
      dict set found $bit $inst
    }
  }
  if {[lsort -integer [dict keys $found]] ne [lsort -integer [lmap bit [lsearch -all [lrepeat 32 x] x] {set bit}]]} {
    error "saturate: $prefix has bits [lsort -integer [dict keys $found]], not 0 to 31"
  }
  lmap bit [lsort -integer [dict keys $found]] {dict get $found $bit}
}

proc find_one {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "saturate: [llength $found] instances match $pattern, not one"
  }
  lindex $found 0
}

# Registers and ports in the fan-in of a net, cut at registers
proc fanin_sources {net {stop {}}} {
  set seen {}
  set todo [list $net]
  set sources {}
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[$net getName] in $stop} {
      lappend sources "net:[$net getName]"
      continue
    }
    set driver [output_iterm $net]
    if {$driver eq ""} {
      lappend sources "port:[$net getName]"
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      lappend sources [$inst getName]
      continue
    }
    foreach iterm [input_iterms $inst] {
      lappend todo [$iterm getNet]
    }
  }
  lsort -unique $sources
}

# Nets of the combinational cone behind a net, with their depth in cells, up to a depth
proc cone_nets {net depth} {
  set found [dict create [$net getName] 0]
  set todo [list [list $net 0]]
  while {[llength $todo] > 0} {
    set todo [lassign $todo item]
    lassign $item net level
    if {$level >= $depth} continue
    set driver [output_iterm $net]
    if {$driver eq "" || [is_register [$driver getInst]]} continue
    foreach iterm [input_iterms [$driver getInst]] {
      set name [[$iterm getNet] getName]
      if {![dict exists $found $name]} {
        dict set found $name [expr {$level + 1}]
        lappend todo [list [$iterm getNet] [expr {$level + 1}]]
      }
    }
  }
  return $found
}

# Registers reached from a net through combinational cells
proc fanout_registers {net} {
  set seen {}
  set todo [list $net]
  set registers {}
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend registers "[$inst getName]/[pin_name $iterm]"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend registers "port:[$net getName]"
    }
  }
  lsort -unique $registers
}

# Logic values from the cells' Liberty functions. Nets given a value are cut there, and a register or port
# reached without one is an error.
array set cell_function {}
proc lib_function {master pin} {
  global cell_function
  set key $master/$pin
  if {![info exists cell_function($key)]} {
    set lib_pin [lindex [get_lib_pins */$key] 0]
    if {$lib_pin eq ""} {
      error "saturate: no Liberty pin $key"
    }
    set function [get_property $lib_pin function]
    if {$function eq "" || ![regexp {^[A-Za-z0-9_()!*+^ ]+$} $function]} {
      error "saturate: $key has no function that this script reads ('$function')"
    }
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$pin(&)} function
    set cell_function($key) [string map {* && + ||} $function]
  }
  return $cell_function($key)
}

proc evaluate {net} {
  global net_value
  set name [$net getName]
  if {[info exists net_value($name)]} {
    return $net_value($name)
  }
  set driver [output_iterm $net]
  if {$driver eq ""} {
    error "saturate: $name reached with no value"
  }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    error "saturate: register [$inst getName] reached with no value"
  }
  set function [lib_function [[$inst getMaster] getName] [pin_name $driver]]
  foreach iterm [input_iterms $inst] {
    set pin([pin_name $iterm]) [evaluate [$iterm getNet]]
  }
  set net_value($name) [expr [subst -nocommands $function] ? 1 : 0]
}

# One evaluation: a dict of net name to value
proc evaluate_with {values net} {
  global net_value
  array unset net_value
  array set net_value $values
  evaluate $net
}

# spares

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set spares_by_master {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict lappend spares_by_master [[$inst getMaster] getName] $inst
  }
}
set taken {}
set touched_nets {}

proc touch {net} {
  global touched_nets
  dict set touched_nets [$net getName] $net
}

# The nearest free spare of a master to a point, taken over: dont_touch cleared on it and its tie net, and its
# pins taken off the tie net
proc take_spare {master point} {
  global spares_by_master taken
  set best ""
  foreach inst [expr {[dict exists $spares_by_master $master] ? [dict get $spares_by_master $master] : {}}] {
    if {[dict exists $taken [$inst getName]]} continue
    set cost [distance [center $inst] $point]
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "saturate: no free spare $master left"
  }
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      touch $net
      $iterm disconnect
    }
  }
  dict set taken [$best getName] [list $best ""]
  return $best
}

proc new_net {name} {
  global block net_prefix
  set net [odb::dbNet_create $block ${net_prefix}_$name]
  if {$net eq "NULL"} {
    error "saturate: net ${net_prefix}_$name exists"
  }
  touch $net
  return $net
}

# A spare gate on nets: inputs in the order of the pin names (A1 A2 B, A B C), the output on a new net or on the
# net given
proc spare_gate {master point inputs name {output_net ""}} {
  global taken
  set inst [take_spare $master $point]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [list [pin_name $iterm] $iterm]
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set pins [lmap pin [lsort -index 0 $pins] {lindex $pin 1}]
  if {[llength $pins] != [llength $inputs]} {
    error "saturate: $master has [llength $pins] inputs, [llength $inputs] given"
  }
  foreach iterm $pins net $inputs {
    touch $net
    $iterm connect $net
  }
  set net $output_net
  if {$net eq ""} {
    set net [new_net $name]
  }
  touch $net
  $output connect $net
  dict set taken [$inst getName] [list $inst [$net getName]]
  puts "saturate: [$inst getName] ($master) at ([um [lindex [center $inst] 0]], [um [lindex [center $inst] 1]])\
    drives [$net getName] from [lmap input $inputs {$input getName}]"
  return $net
}

# A level of a gate tree: the inputs (net and place) split into groups by place, each group on the free spare of
# its kind nearest to the group. Gates come in the order given, the widest first.
proc tree_level {inputs gates level prefix} {
  global db
  set outputs {}
  set remaining $inputs
  set index 0
  foreach {master count} $gates {
    set fanin 0
    foreach mterm [[$db findMaster $master] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        incr fanin
      }
    }
    for {set gate 0} {$gate < $count} {incr gate} {
      if {[llength $remaining] < $fanin} {
        error "saturate: level $level runs out of inputs at $master"
      }
      # the input farthest from the others starts a group, with its nearest neighbours
      set middle [centroid [lmap input $remaining {lindex $input 1}]]
      set seed [lindex [lsort -real -decreasing -index 0 [lmap input $remaining {
        list [distance [lindex $input 1] $middle] $input
      }]] 0 1]
      set ranked [lsort -real -index 0 [lmap input $remaining {list [distance [lindex $input 1] [lindex $seed 1]] $input}]]
      set group [lmap item [lrange $ranked 0 [expr {$fanin - 1}]] {lindex $item 1}]
      set remaining [lmap item [lrange $ranked $fanin end] {lindex $item 1}]
      set net [spare_gate $master [centroid [lmap input $group {lindex $input 1}]] \
        [lmap input $group {lindex $input 0}] ${prefix}_l${level}_$index]
      set driver [output_iterm $net]
      lappend outputs [list $net [center [$driver getInst]]]
      incr index
    }
  }
  if {[llength $remaining] > 0} {
    error "saturate: level $level leaves [llength $remaining] inputs over"
  }
  return $outputs
}

set pix [counter_registers $counter_pix]
set locked [counter_registers $counter_locked]
puts "saturate: [llength $pix] PIX_ERRORS and [llength $locked] LOCKED_WRITES registers, [dict size $spares_by_master] spare kinds"

# Release 1.3's slack on its extracted wires, which the change must not make worse
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set release_slack {}
foreach corner $corners {
  foreach side {max min} {
    dict set release_slack $corner $side [worst_slack $side $corner]
  }
}

# Every net whose pins change is routed again, so the global router starts its incremental mode before the edits
global_route -start_incremental

# PIX_ERRORS

# The bank gate's enable logic: the event register's QN enters the gate's ENA driver on one pin, so the
# counter takes an edge on (event or reset). That pin gets (not event) or full, so the event counts only while the
# counter is below its maximum and the reset term stays outside.
set gate [$block findInst $pix_gate]
if {$gate eq "NULL"} {
  error "saturate: no $pix_gate"
}
set enable_net [net_of $gate ENA]
set enable_driver [output_iterm $enable_net]
if {$enable_driver eq ""} {
  error "saturate: [$enable_net getName] has no driver"
}
set enable_cell [$enable_driver getInst]
set event_register [find_one $pix_event_register]
set event_n [net_of $event_register QN]
set event_pins {}
foreach iterm [input_iterms $enable_cell] {
  if {[$iterm getNet] eq $event_n} {
    lappend event_pins $iterm
  } elseif {[$event_register getName] in [fanin_sources [$iterm getNet]]} {
    error "saturate: the event also reaches [$enable_cell getName]/[pin_name $iterm]"
  }
}
if {[llength $event_pins] != 1} {
  error "saturate: the event's QN enters [$enable_cell getName] on [llength $event_pins] pins, not one"
}
set event_pin [lindex $event_pins 0]
puts "saturate: PIX_ERRORS gate $pix_gate, ENA from [$enable_cell getName] ([[$enable_cell getMaster] getName]),\
  the event's QN [$event_n getName] on [pin_name $event_pin]"

# A carry is taken only where its fan-in, cut at registers, is bits 0 to 30 and it is their AND or NAND, checked
# with all ones and with each bit alone at zero
set low_bits [lsort [lmap inst [lrange $pix 0 30] {$inst getName}]]
set bit31 [lindex $pix 31]
set all_ones {}
foreach inst $pix {
  dict set all_ones [[net_of $inst QN] getName] 0
}
set carry ""
set carry_n ""
set bit31_q ""
dict for {name level} [cone_nets [net_of $bit31 D] $cone_depth] {
  set net [$block findNet $name]
  set sources [fanin_sources $net]
  if {$sources eq [list [$bit31 getName]]} {
    set q [evaluate_with $all_ones $net]
    set q_low [evaluate_with [dict replace $all_ones [[net_of $bit31 QN] getName] 1] $net]
    if {$q == 1 && $q_low == 0 && $bit31_q eq ""} {
      set bit31_q $net
    }
    continue
  }
  if {$sources ne $low_bits} continue
  set ones [evaluate_with $all_ones $net]
  set polarity [expr {$ones ? "and" : "nand"}]
  foreach inst [lrange $pix 0 30] {
    if {[evaluate_with [dict replace $all_ones [[net_of $inst QN] getName] 1] $net] == $ones} {
      set polarity ""
      break
    }
  }
  if {$polarity eq "and" && $carry eq ""} {
    set carry $net
  } elseif {$polarity eq "nand" && $carry_n eq ""} {
    set carry_n $net
  }
}
puts "saturate: PIX_ERRORS carry into bit 31 [expr {$carry eq {} ? {none} : [$carry getName]}],\
  its complement [expr {$carry_n eq {} ? {none} : [$carry_n getName]}], bit 31 true\
  [expr {$bit31_q eq {} ? {none} : [$bit31_q getName]}]"

set pix_point [centroid [list [center $enable_cell] [center $event_register] [center $bit31]]]
if {$pix_use_carry && $carry ne "" && $bit31_q ne ""} {
  set pix_full_inputs [list $carry $bit31_q]
} elseif {$pix_use_carry} {
  error "saturate: no carry of PIX_ERRORS bits 0 to 30 found behind bit 31's D"
} else {
  # the detect on the 32 QN pins, as for LOCKED_WRITES but with no reset term: the gate is open in reset anyway
  set inputs [lmap inst $pix {list [net_of $inst QN] [center $inst]}]
  set level 1
  foreach gates $pix_levels {
    set inputs [tree_level $inputs $gates $level pix]
    incr level
  }
  if {[llength $inputs] > 2} {
    error "saturate: the PIX_ERRORS detect ends in [llength $inputs] nets, more than the AO32 takes"
  }
  set pix_full_inputs [lmap input $inputs {lindex $input 0}]
  if {[llength $pix_full_inputs] == 1} {
    lappend pix_full_inputs [lindex $pix_full_inputs 0]
  }
}
# AO32: (A1 and A2 and A3) or (B1 and B2), with the event's QN on all three A pins
set pix_event_input [spare_gate $pix_merge $pix_point [concat [lrepeat 3 $event_n] $pix_full_inputs] pix_event_n]
touch $event_n
$event_pin disconnect
$event_pin connect $pix_event_input


# The new event input: 0 for an event while the counter is below its maximum, 1 otherwise
set values [dict create [$event_n getName] 0]
# (QN of bit 31 at 0 is a full counter, at 1 one below it)
foreach {value expected} {0 1 1 0} {
  foreach inst $pix {
    dict set values [[net_of $inst QN] getName] [expr {[$inst getName] eq [$bit31 getName] ? $value : 0}]
  }
  if {[evaluate_with $values $pix_event_input] != $expected} {
    error "saturate: the new event input is wrong with bit 31 at [expr {!$value}] and the rest at 1"
  }
}
foreach inst $pix {
  dict set values [[net_of $inst QN] getName] 0
}
if {[evaluate_with [dict replace $values [$event_n getName] 1] $pix_event_input] != 1} {
  error "saturate: the new event input is 0 with no event"
}

# LOCKED_WRITES

# The enable as synthesis built it: a net in the cone of every bit's D, with no counter bit in its fan-in,
# nearest to the D pins. Cut there, the counter's D pins see only the counter and the ring reset, and the enable
# reaches no register but the counter's.
set ring_reset [find_one $ring_reset_register]
set locked_names [lmap inst $locked {$inst getName}]
set cones [lmap inst $locked {cone_nets [net_of $inst D] $cone_depth}]
set enable ""
dict for {name level} [lindex $cones 0] {
  set deepest $level
  foreach cone [lrange $cones 1 end] {
    if {![dict exists $cone $name]} {
      set deepest ""
      break
    }
    set deepest [expr {max($deepest, [dict get $cone $name])}]
  }
  if {$deepest eq "" || $deepest == 0} continue
  set sources [fanin_sources [$block findNet $name]]
  if {[lsearch -all -inline -not -exact $sources [$ring_reset getName]] eq ""} continue
  set counter_bits [llength [lmap source $sources {expr {$source in $locked_names ? 1 : [continue]}}]]
  if {$counter_bits > 0} continue
  if {$enable eq "" || $deepest < $enable_depth} {
    set enable [$block findNet $name]
    set enable_depth $deepest
  }
}
if {$enable eq ""} {
  error "saturate: no enable net common to the 32 D cones of LOCKED_WRITES"
}
set allowed [concat $locked_names [list [$ring_reset getName] "net:[$enable getName]"]]
foreach inst $locked {
  foreach source [fanin_sources [net_of $inst D] [list [$enable getName]]] {
    if {$source ni $allowed} {
      error "saturate: [$inst getName] D sees $source besides the enable [$enable getName]"
    }
  }
}
foreach sink [fanout_registers $enable] {
  if {![regexp {^(.*)/D$} $sink -> name] || $name ni $locked_names} {
    error "saturate: the enable [$enable getName] also reaches $sink"
  }
}
set enable_cell [[output_iterm $enable] getInst]
puts "saturate: LOCKED_WRITES enable [$enable getName] from [$enable_cell getName]\
  ([[$enable_cell getMaster] getName]), [llength [fanout_registers $enable]] D pins behind it, depth $enable_depth"

# What the enable does, from the cells' functions: with the ring reset's synchronizer at one value the counter
# holds with the enable low and counts with it high; at the other it clears. A folded enable would show here.
set reset_net [net_of $ring_reset QN]
set vectors {0xffffffff 0x7fffffff 0xfffffffe 0x00000000 0x80000000 0x5a5a0f0f 0x0000ffff}
set run_value ""
foreach reset {0 1} {
  set holds 1
  set counts 1
  set clears 1
  foreach vector $vectors {
    set values [dict create [$reset_net getName] $reset]
    foreach inst $locked bit [lsearch -all [lrepeat 32 x] x] {
      dict set values [[net_of $inst QN] getName] [expr {!(($vector >> $bit) & 1)}]
    }
    foreach enable_value {0 1} {
      set next 0
      foreach inst $locked bit [lsearch -all [lrepeat 32 x] x] {
        set d [evaluate_with [dict replace $values [$enable getName] $enable_value] [net_of $inst D]]
        set next [expr {$next | ($d << $bit)}]
      }
      if {$enable_value == 0 && $next != $vector} {
        set holds 0
      }
      if {$enable_value == 1 && $next != (($vector + 1) & 0xffffffff)} {
        set counts 0
      }
      if {$enable_value == 1 && $next != 0} {
        set clears 0
      }
    }
  }
  if {$holds && $counts} {
    set run_value $reset
  } elseif {$clears} {
    set reset_value $reset
  }
}
if {$run_value eq "" || ![info exists reset_value]} {
  error "saturate: the enable [$enable getName] is not a plain count enable of LOCKED_WRITES"
}
puts "saturate: LOCKED_WRITES holds with the enable low and counts with it high while [$reset_net getName] is\
  $run_value, and clears with it high while it is $reset_value"

# A net that is 1 in ring reset and 0 otherwise, from the synchronizer alone, nearest to the counter
set counter_point [centroid [lmap inst $locked {center $inst}]]
set reset_leaf ""
dict for {name level} [lindex $cones 0] {
  set net [$block findNet $name]
  if {[fanin_sources $net] ne [list [$ring_reset getName]]} continue
  if {[evaluate_with [list [$reset_net getName] $reset_value] $net] != 1} continue
  if {[evaluate_with [list [$reset_net getName] $run_value] $net] != 0} continue
  set driver [output_iterm $net]
  set cost [distance [center [$driver getInst]] $counter_point]
  if {$reset_leaf eq "" || $cost < $reset_cost} {
    set reset_leaf $net
    set reset_cost $cost
  }
}
if {$reset_leaf eq ""} {
  error "saturate: no net in the counter's cones is high in ring reset"
}
puts "saturate: ring reset as seen by the counter: [$reset_leaf getName]"

# The detect: NOR gates on the 32 QN pins and the reset give ANDs of true bits, then NAND, then NOR, so the last
# level's outputs are all high exactly when the counter is full outside reset
set inputs [lmap inst $locked {list [net_of $inst QN] [center $inst]}]
lappend inputs [list $reset_leaf [center [[output_iterm $reset_leaf] getInst]]]
set level 1
foreach gates $locked_levels {
  set inputs [tree_level $inputs $gates $level locked]
  incr level
}
if {[llength $inputs] > 2} {
  error "saturate: the detect ends in [llength $inputs] nets, more than the AOI21 takes"
}
set full_nets [lmap input $inputs {lindex $input 0}]
if {[llength $full_nets] == 1} {
  lappend full_nets [lindex $full_nets 0]
}

# The old enable drives the inverter alone, and the AOI21 and BUFx4 drive the enable net: enable and not full
set enable_point [centroid [list [center $enable_cell] [lindex [lindex $inputs 0] 1] $counter_point]]
set raw [new_net locked_enable_raw]
touch $enable
set enable_output [output_iterm $enable]
$enable_output disconnect
$enable_output connect $raw
set raw_n [spare_gate $locked_invert $enable_point [list $raw] locked_enable_n]
set merged [spare_gate $locked_merge $enable_point [concat $full_nets [list $raw_n]] locked_enable]
spare_gate $locked_driver $enable_point [list $merged] "" $enable

# The new enable: high only for a write that counts while the counter is below its maximum, or in reset
foreach {vector raw_value reset expected} [list \
    0xfffffffe 1 $run_value 1 0xffffffff 1 $run_value 0 0xffffffff 0 $run_value 0 0x7fffffff 1 $run_value 1 \
    0xffffffff 1 $reset_value 1 0x00000000 0 $run_value 0] {
  set values [dict create [$raw getName] $raw_value [$reset_net getName] $reset]
  foreach inst $locked bit [lsearch -all [lrepeat 32 x] x] {
    dict set values [[net_of $inst QN] getName] [expr {!(($vector >> $bit) & 1)}]
  }
  if {[evaluate_with $values $enable] != $expected} {
    error "saturate: the new enable is wrong at $vector with the old enable $raw_value and the reset at $reset"
  }
}
puts "saturate: [dict size $taken] spares taken"

# routing

set rerouted 0
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "saturate: [dict size $touched_nets] nets changed, $rerouted of them had wires"
global_route -end_incremental -guide_file $eco_dir/6_final.guide
set drc $eco_dir/reports/6_final_drc.rpt
file mkdir [file dirname $drc]
detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
set markers 0
if {[file exists $drc]} {
  set stream [open $drc]
  set markers [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
puts "saturate: $markers markers left"
if {$markers > 0} {
  error "saturate: the route left $markers markers ($drc)"
}

# timing on the extracted wires: every path through a changed net meets timing, and no corner's worst slack
# falls below zero where release 1.3 had met it or below release 1.3's. The script stops with the path where a
# spare can't be found to mend it.

proc slack_through {net side corner} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -through $net -format end]
  if {[regexp {([-0-9.]+) \((VIOLATED|MET)\)} $text -> slack]} {
    return $slack
  }
  return ""
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set failing 0
foreach corner $corners {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set before [dict get $release_slack $corner $side]
    set slack [worst_slack $side $corner]
    puts "saturate: $corner $check WNS $slack ps, release 1.3 $before ps"
    if {$slack eq "" || ($slack < 0 && $slack < $before - 0.5)} {
      report_checks -path_delay $side -scenes $corner -format full_clock_expanded
      incr failing
    }
    set worst ""
    dict for {name net} $touched_nets {
      if {[$block findNet $name] eq "NULL" || [string match spare_*_lo $name]} continue
      set through [slack_through $net $side $corner]
      if {$through ne "" && ($worst eq "" || $through < $worst)} {
        set worst $through
        set worst_net $net
      }
    }
    puts "saturate: $corner $check worst through the changed nets $worst ps"
    if {$worst ne "" && $worst < 0} {
      report_checks -path_delay $side -scenes $corner -through $worst_net -format full_clock_expanded
      incr failing
    }
  }
}
if {$failing > 0} {
  error "saturate: $failing checks fail timing, and no spare-only repair is written for them"
}

# results

set physical [list $tap_master]
foreach cell $fill_cells {
  foreach vt $vt_flavors {
    lappend physical [regsub {_L$} $cell _$vt]
  }
}
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog -remove_cells $physical $eco_dir/6_final.v
write_sdc -no_timestamp $eco_dir/6_final.sdc

set stream [open $eco_dir/taken_spares.txt w]
puts $stream "# Spares taken by the release 1.3.1 change, written by eco/saturate.tcl: instance, master, net driven"
dict for {name item} $taken {
  lassign $item inst net
  puts $stream "$name [[$inst getMaster] getName] $net"
}
close $stream
