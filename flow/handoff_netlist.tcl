# Hand-off netlist

if {![file exists $::env(HANDOFF_DB)]} {
  error "handoff_netlist: missing HANDOFF_DB $::env(HANDOFF_DB)"
}
read_db $::env(HANDOFF_DB)

# Find the physical-only masters: fill, taps and decaps, which have supply pins alone
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {![$master isBlock] && $signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "handoff_netlist: leaving out [llength $physical] masters: [lsort $physical]"

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
puts "handoff_netlist: wrote $::env(HANDOFF_NETLIST)"
