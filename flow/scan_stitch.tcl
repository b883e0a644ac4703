# Scan chain stitching

# Hooks run inside a procedure, so the procedures below share these as globals
set ::block [ord::get_db_block]
set block $::block
set dbu [$block getDbUnitsPerMicron]
set core_chains 8
set ring_chain 8
set ::band_height [expr {20 * $dbu}]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Collect scan flops by clock
proc scan_flops {clock} {
  set flops {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}
set core_flops [scan_flops core_clk]
set ring_flops [scan_flops ring_clk]
set scan_count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_count
  }
}
if {$scan_count != [llength $core_flops] + [llength $ring_flops]} {
  utl::error FLW 921 "scan_stitch: $scan_count scan flops, but [llength $core_flops] on core_clk and [llength $ring_flops] on ring_clk"
}
puts "scan_stitch: [llength $core_flops] core flops, [llength $ring_flops] ring flops"

# Find synchronizer first stages
# Every synchronizer wrapper names its first flop u_first. Match the name alone, because a
# repair buffer or an earlier stitch can give its output more than one load.
set ::first_stage {}
foreach inst [concat $core_flops $ring_flops] {
  if {[string match *u_first [$inst getName]]} {
    dict set ::first_stage $inst 1
  }
}
puts "scan_stitch: [dict size $::first_stage] synchronizer first stages"

# Order a chain as a U through its slab
# The west half climbs from the south edge in bands, the east half comes back down, so that
# both ends of the chain lie near its pins on the south edge.
proc order_chain {flops} {
  set by_x [lsort -integer -index 1 [lmap inst $flops { concat [list $inst] [center $inst] }]]
  set half [expr {[llength $by_x] / 2}]
  set ordered {}
  foreach part [list [lrange $by_x 0 $half-1] [lrange $by_x $half end]] direction {up down} {
    set bands {}
    foreach item $part {
      dict lappend bands [expr {[lindex $item 2] / $::band_height}] $item
    }
    set band_order [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set band_order [lreverse $band_order]
    }
    set east 1
    foreach band $band_order {
      set row [lsort -integer -index 1 [dict get $bands $band]]
      if {!$east} {
        set row [lreverse $row]
      }
      lappend ordered {*}[lmap item $row { lindex $item 0 }]
      set east [expr {!$east}]
    }
  }
  return $ordered
}

# Choose a chain's last flop
# The last flop drives scan_out in functional mode too, so it must be a flop that the reset
# clears (scan_out is then known after reset) and never a synchronizer's first stage.
proc good_tail {inst} {
  if {[dict exists $::first_stage $inst]} {
    return 0
  }
  return [expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}]
}

proc fix_tail {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {[good_tail [lindex $chain $index]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 922 "scan_stitch: chain holds no flop with reset that may end it"
  }
  set tail [lindex $chain $index]
  concat [lreplace $chain $index $index] [list $tail]
}

# Connect a chain from its scan input to its scan output
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc stitch {chain index} {
  set scan_in [$::block findBTerm "scan_in\[$index\]"]
  set scan_out [$::block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }

  # Remove the tie that held the output low
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
    set drivers [$tie_net getITerms]
    if {![llength $drivers]} {
      odb::dbNet_destroy $tie_net
    } elseif {[llength $drivers] == 1 && [[[[lindex $drivers 0] getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      set tie [[lindex $drivers 0] getInst]
      set dangling {}
      foreach iterm [$tie getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} {
            set dangling {}
            break
          }
          lappend dangling $other
        }
      }
      if {[llength $dangling]} {
        odb::dbInst_destroy $tie
        foreach other $dangling {
          odb::dbNet_destroy $other
        }
        incr ::removed_ties
      }
    }
  }
  $scan_out connect $net
}

# Cut the core flops along x into equal chains
set ::removed_ties 0
set by_x [lsort -integer -index 1 [lmap inst $core_flops { concat [list $inst] [center $inst] }]]
set chains {}
for {set index 0} {$index < $core_chains} {incr index} {
  set first [expr {$index * [llength $by_x] / $core_chains}]
  set last [expr {($index + 1) * [llength $by_x] / $core_chains - 1}]
  lappend chains [fix_tail [order_chain [lmap item [lrange $by_x $first $last] { lindex $item 0 }]]]
}
lappend chains [fix_tail [order_chain $ring_flops]]

# Stitch and record the chains
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  stitch $chain $index
  set clock [expr {$index == $ring_chain ? "ring_clk" : "core_clk"}]
  puts $record "chain $index clock $clock length [llength $chain] scan_in\[$index\] scan_out\[$index\]"
  foreach inst $chain {
    puts $record [$inst getName]
  }
  puts [format "scan_stitch: chain %d on %s, %d flops, tail %s" $index $clock [llength $chain] [[lindex $chain end] getName]]
  incr index
}
close $record
puts "scan_stitch: $::removed_ties output ties removed, chains in $::env(RESULTS_DIR)/scan_chains.txt"

# Check the chain balance
set lengths [lmap chain [lrange $chains 0 $core_chains-1] { llength $chain }]
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / $core_chains}]
set spread [expr {100.0 * max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean}]
puts [format "scan_stitch: core chains within %.2f%% of their mean length %.1f" $spread $mean]
if {$spread > 5.0} {
  utl::error FLW 923 "scan_stitch: core chains differ by more than 5%"
}
