# Clock tap balance

# The tree step builds each tap's tree to its own depth, from one level for a few lane registers
# to four for the middle of the strip, so the taps' registers differ in mean clock arrival by up to
# 2.3 ns. Clock buffers (pads) between a tap and its tree bring each tap's mean up to the latest.
set pad_cell sky130_fd_sc_hd__clkbuf_8
set balance_corner slow
set tolerance 0.15
set ::block [ord::get_db_block]

# Find the clock arrival at a pin, midway between early and late
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene $::balance_corner -digits 6 $pin]
  set head "(core_clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2.0}
}
set ::balance_corner $balance_corner

# Find the tap that a clock pin hangs from
proc tap_above {iterm} {
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match clock_trunk_tap_* [$driver getName]]} {
      return [$driver getName]
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
  }
}

# Group the register clock pins by tap
set pins_of_tap {}
foreach pin [all_registers -clock_pins] {
  set tap [tap_above [sta::sta_to_db_pin $pin]]
  if {$tap ne ""} {
    dict lappend pins_of_tap $tap $pin
  }
}

# Measure the mean arrival under each tap
proc tap_means {pins_of_tap} {
  set means {}
  dict for {tap pins} $pins_of_tap {
    set times {}
    foreach pin $pins {
      set time [clock_arrival $pin]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {[llength $times]} {
      dict set means $tap [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  return $means
}

# Put a pad between a tap, which is under dont_touch, and all that it drives
proc add_pad {tap location} {
  set net [[[$::block findInst $tap] findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  regsub {^clock_trunk_tap_} $tap clock_pad_ pad_name

  # Free pads of an earlier balance for the insertion, which dont_touch would refuse
  set held [lsearch -all -inline -glob [lmap load $loads { file dirname $load }] clock_pad_*]
  foreach name $held {
    unset_dont_touch $name
  }
  set pad [insert_buffer -load_pins [get_pins $loads] -buffer_cell $::pad_cell -location $location \
    -buffer_name ${pad_name}_ -net_name ${pad_name}_net_]
  foreach name $held {
    set_dont_touch $name
  }
  return $pad
}
set ::pad_cell $pad_cell

# Give every tap one pad, so that all taps drive the same load
set pads {}
set location_of {}
dict for {tap pins} $pins_of_tap {
  set box [[$::block findInst $tap] getBBox]
  dict set location_of $tap [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMax]]]
  lappend pads [add_pad $tap [dict get $location_of $tap]]
}
estimate_parasitics -placement

# Pad the early taps, learning the delay of a pad as the rounds go
set pad_delay 0.20
set means [tap_means $pins_of_tap]
set target [tcl::mathfunc::max {*}[dict values $means]]
for {set round 1} {$round <= 4} {incr round} {
  dict for {tap mean} $means {
    puts [format "clock_balance: round %d, %s mean %.3f ns, %.3f ns early" $round $tap $mean [expr {$target - $mean}]]
  }
  set added {}
  dict for {tap mean} $means {
    set count [expr {int(floor(($target - $mean) / $pad_delay + 0.3))}]
    if {$target - $mean < $tolerance || $count < 1} {
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend pads [add_pad $tap [dict get $location_of $tap]]
      dict incr added $tap
    }
  }
  if {![dict size $added]} {
    break
  }
  puts "clock_balance: round $round added pads $added"
  estimate_parasitics -placement

  # Learn the pad delay from the taps that got pads
  set after [tap_means $pins_of_tap]
  set gains {}
  dict for {tap count} $added {
    lappend gains [expr {([dict get $after $tap] - [dict get $means $tap]) / $count}]
  }
  set pad_delay [expr {max(0.05, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
  puts [format "clock_balance: a pad adds %.3f ns at %s" $pad_delay $balance_corner]
  set means $after
}

# Keep the pads through repair
foreach pad $pads {
  set_dont_touch [get_full_name $pad]
}
dict for {tap mean} $means {
  puts [format "clock_balance: %s mean %.3f ns" $tap $mean]
}
set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
puts [format "clock_balance: %d pads, tap means within %.3f ns at %s" [llength $pads] $spread $balance_corner]
