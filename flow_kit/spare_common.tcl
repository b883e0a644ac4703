# Spare cell queries

proc spare_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Name a register's bus: its path without the indices below the top-level instance
proc spare_bus_name {name} {
  regsub {\$_.*$} $name {} name
  set parts [split $name "."]
  set bus [list [lindex $parts 0]]
  foreach part [lrange $parts 1 end] {
    regsub -all {\\?\[[0-9]+\\?\]} $part {} part
    lappend bus $part
  }
  join $bus "."
}

# Signal pins of an instance
proc spare_signal_iterms {inst} {
  lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set iterm
  }
}

# Collect the control registers
# Registers of buses up to the given width, every register of the listed units, and the registers
# within a buffer of the listed ports. Spare flops are left out.
proc spare_control_registers {block width patterns units} {
  set registers {}
  set bus_width [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match "spare_*" [$inst getName]]} {
      continue
    }
    lappend registers $inst
    dict incr bus_width [spare_bus_name [$inst getName]]
  }
  set control [dict create]
  foreach inst $registers {
    regsub {\\?\[[0-9]+\\?\]$} [lindex [split [$inst getName] "."] 0] {} unit
    if {[dict get $bus_width [spare_bus_name [$inst getName]]] <= $width || $unit in $units} {
      dict set control [$inst getName] $inst
    }
  }
  set port_registers 0
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
      }
      set frontier [list [$bterm getNet]]
      for {set depth 0} {$depth < 2} {incr depth} {
        set next {}
        foreach net $frontier {
          foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pins [spare_signal_iterms $inst]
            if {[[$inst getMaster] isSequential]} {
              if {![dict exists $control [$inst getName]] && ![string match "spare_*" [$inst getName]]} {
                dict set control [$inst getName] $inst
                incr port_registers
              }
            } elseif {[llength $pins] == 2} {
              foreach other $pins {
                if {[$other getNet] ne "NULL" && [$other getNet] ne $net} {
                  lappend next [$other getNet]
                }
              }
            }
          }
        }
        set frontier $next
      }
    }
  }
  puts "spare: [dict size $control] control registers of [llength $registers], $port_registers of them at ports"
  return $control
}

# Check that a net carries nothing but the scan chain from its driver
# Buffers that repair put on the chain are followed, up to a chain of eight.
proc spare_scan_only {net driver {depth 0}} {
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    set pins [spare_signal_iterms [$iterm getInst]]
    if {$depth > 8 || [llength $pins] != 2} {
      return 0
    }
    foreach other $pins {
      if {[$other isOutputSignal] && ([$other getNet] eq "NULL" || ![spare_scan_only [$other getNet] $other [expr {$depth + 1}]])} {
        return 0
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {![string match "scan_out*" [$bterm getName]]} {
      return 0
    }
  }
  return 1
}
