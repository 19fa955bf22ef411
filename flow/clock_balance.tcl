# Latency balancing after the clock tree is built.
#
# The tree builder gives each clock gate a tree of its own and balances the
# gated branches against the ungated ones only coarsely. Here every register
# of a clock is put in a group: all registers behind one clock gate, or the
# registers on one net of the ungated tree. A group whose mean arrival at the
# slow corner lies more than TOLERANCE ps before the target gets one delay
# buffer per round: in front of the gate's clock pin, or between the net's
# driver and its registers alone (a copy of that driver, so that the leaf slew
# stays). Buffers and gates on the same net keep their clock, because delaying
# them would move every register below. The target is the PERCENTILE of all
# register arrivals measured before the first round. A buffer that takes its
# group's latest register past the latest arrival before balancing comes out
# again, so no branch ends later than the tree's latest sink.

# {group {latency ...}}: register clock latencies (ps, slow corner) by group
proc clock_groups {clock} {
  set latencies [::clock_arrival::latencies]
  set groups {}
  if {![dict exists $latencies $clock]} {
    error "clock_balance: no register latencies for clock $clock"
  }
  dict for {pin corners} [dict get $latencies $clock] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set key net:[$net getName]
    set walk $net
    while {1} {
      set driver [$walk getFirstOutput]
      if {$driver eq "NULL" || $driver eq ""} break
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set key gate:[$inst getName]
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL" || $input eq ""} break
      set walk [$input getNet]
    }
    dict lappend groups $key [expr {[dict get $corners slow] * 1e12}]
  }
  return $groups
}

# Register clock pins among a net's loads; buffers and clock gates are not
proc register_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} continue
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $loads
}

proc balance_max {values} {
  tcl::mathfunc::max {*}$values
}

proc balance_mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc balance_clock {clock percentile tolerance rounds report} {
  set block [ord::get_db_block]
  set added 0
  set removed 0
  set frozen {}
  for {set round 0} {$round < $rounds} {incr round} {
    set groups [clock_groups $clock]
    set all {}
    dict for {key values} $groups {
      lappend all {*}$values
    }
    set all [lsort -real $all]
    if {$round == 0} {
      set target [lindex $all [expr {int($percentile / 100.0 * ([llength $all] - 1))}]]
      set latest [lindex $all end]
    }
    puts $report [format "round %d registers %d min_ps %.1f max_ps %.1f target_ps %.1f" \
      $round [llength $all] [lindex $all 0] [lindex $all end] $target]
    set early 0
    set inserted {}
    dict for {key values} $groups {
      if {[balance_mean $values] >= $target - $tolerance || $key in $frozen} continue
      lassign [split $key :] kind name
      set buffer clkdelay_$added
      if {$kind eq "gate"} {
        set net [[[$block findInst $name] findITerm CLK] getNet]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
          -load_pins [list [get_pins $name/CLK]] \
          -buffer_name $buffer -net_name clkdelaynet_$added
      } else {
        set net [$block findNet $name]
        set loads [register_loads $net]
        if {[llength $loads] == 0} continue
        set master [[[[$net getFirstOutput] getInst] getMaster] getName]
        if {![string match BUF* $master]} {
          set master BUFx4_ASAP7_75t_L
        }
        insert_buffer -buffer_cell $master -net $name -load_pins $loads \
          -buffer_name $buffer -net_name clkdelaynet_$added
      }
      incr early [llength $values]
      lappend inserted $key [$block findInst $buffer]
      incr added
    }
    puts $report "round $round early_registers $early delay_buffers [expr {[llength $inserted] / 2}]"
    if {[llength $inserted] == 0} break
    estimate_parasitics -placement

    # Buffers that overshoot the latest sink come out again
    set after [clock_groups $clock]
    set late {}
    foreach {key inst} $inserted {
      if {$inst eq "NULL" || $inst eq ""} continue
      set net [[$inst findITerm Y] getNet]
      set pins [register_loads $net]
      set worst ""
      foreach {group values} $after {
        if {$group eq "net:[$net getName]" || ([string match gate:* $key] && $group eq $key)} {
          set worst [balance_max $values]
        }
      }
      if {$worst ne "" && $worst > $latest} {
        lappend late [$inst getName]
        lappend frozen $key
      }
    }
    if {[llength $late] > 0} {
      remove_buffers {*}$late
      incr removed [llength $late]
      puts $report "round $round removed [llength $late] buffers past the latest sink ($latest ps)"
      estimate_parasitics -placement
    }
  }
  set all {}
  dict for {key values} [clock_groups $clock] {
    lappend all {*}$values
  }
  set all [lsort -real $all]
  puts $report [format "final registers %d min_ps %.1f max_ps %.1f mean_ps %.1f delay_buffers %d removed %d" \
    [llength $all] [lindex $all 0] [lindex $all end] [balance_mean $all] $added $removed]
  return [expr {$added - $removed}]
}

# Splitting stretched leaves (runs/cts-leaf.rst). The tree builder can give
# one leaf buffer two groups of sinks far apart and place the buffer between
# them, so that the far pins see a slow edge. split_sinks divides a leaf
# net's sinks into two groups by location (two-means) and returns
# {near far far_centre}, far being the group whose centre lies farther from
# the driver. Locations are in database units.
proc split_centre {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set n [llength $points]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc split_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc split_sinks {driver_xy sinks} {
  set points {}
  foreach iterm $sinks {
    lappend points [list {*}[[$iterm getInst] getLocation] $iterm]
  }
  set sorted [lsort -real -index 3 [lmap p $points {list {*}$p [split_distance $p $driver_xy]}]]
  set a [lrange [lindex $sorted 0] 0 1]
  set b [lrange [lindex $sorted end] 0 1]
  set ga $points
  set gb {}
  for {set round 0} {$round < 20} {incr round} {
    set ga {}
    set gb {}
    foreach point $points {
      if {[split_distance $point $a] <= [split_distance $point $b]} {
        lappend ga $point
      } else {
        lappend gb $point
      }
    }
    if {[llength $ga] == 0 || [llength $gb] == 0} break
    set a [split_centre $ga]
    set b [split_centre $gb]
  }
  if {[split_distance $a $driver_xy] > [split_distance $b $driver_xy]} {
    lassign [list $ga $gb] gb ga
    lassign [list $a $b] b a
  }
  return [list [lmap p $ga {lindex $p 2}] [lmap p $gb {lindex $p 2}] $b $a]
}

# Gives the far group of each leaf net in NETS its own buffer, of the leaf
# buffer's cell, at the group's centre, driven from the leaf net (one level
# deeper). A leaf is split when its far group has at least MIN_FAR sinks,
# its group centres lie at least SEPARATION um apart and the far centre at
# least REACH um from the leaf buffer. The buffers are PLACED, not legal:
# the caller legalizes. Returns the new buffers' names.
proc split_leaves {nets min_far separation reach prefix report} {
  set block [ord::get_db_block]
  set added {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    set leaf [$driver getInst]
    set master [$leaf getMaster]
    if {![string match BUF* [$master getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] < 2 * $min_far} continue
    set driver_xy [$leaf getLocation]
    lassign [split_sinks $driver_xy $sinks] near far far_xy near_xy
    if {[llength $far] < $min_far || [llength $near] == 0} continue
    set apart [ord::dbu_to_microns [expr {int([split_distance $far_xy $near_xy])}]]
    set out [ord::dbu_to_microns [expr {int([split_distance $far_xy $driver_xy])}]]
    if {$apart < $separation || $out < $reach} continue
    set index [llength $added]
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set new_net [odb::dbNet_create $block ${prefix}net_$index]
    $new_net setSigType CLOCK
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $new_net
    }
    foreach iterm [$buffer getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $new_net
      } else {
        $iterm connect $net
      }
    }
    lassign $far_xy x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend added [$buffer getName]
    puts $report [format "net %s driver %s sinks %d moved %d separation_um %.1f reach_um %.1f buffer %s" \
      [$net getName] [$leaf getName] [llength $sinks] [llength $far] $apart $out [$buffer getName]]
  }
  return $added
}
