# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Find flops and their scan twins
# A twin has the same name with the scan prefix (dfrtp to sdfrtp, dfxtp to sdfxtp). An enable
# flop (edfxtp) becomes sdfxtp behind a hold multiplexer, because its own twin sedfxtp costs
# about twice the setup time.
set flops {}
set twin_of {}
set hold_mux [$db findMaster sky130_fd_sc_hd__mux2_1]
foreach register [all_registers -edge_triggered] {
  set inst [sta::sta_to_db_inst $register]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {![regsub {__e?(df[a-z]+_[0-9]+)$} $name {__s\1} twin] || [$db findMaster $twin] eq "NULL"} {
    utl::error FLW 911 "scan_swap: [$inst getName] ($name) has no scan twin"
  }
  dict set twin_of $name [$db findMaster $twin]
  lappend flops $inst
}
puts "scan_swap: [llength $flops] flops to swap"

# Rebuild each flop as its twin
# The twins have two pins more, so the master cannot be swapped in place.
set swapped {}
foreach inst $flops {
  set name [$inst getName]
  set master [$inst getMaster]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [dict get $twin_of [$master getName]] $name]
  if {[dict exists $connections DE]} {
    set mux [odb::dbInst_create $block $hold_mux "${name}_hold"]
    set next [odb::dbNet_create $block "${name}_next"]
    [$mux findITerm A0] connect [dict get $connections Q]
    [$mux findITerm A1] connect [dict get $connections D]
    [$mux findITerm S] connect [dict get $connections DE]
    [$mux findITerm X] connect $next
    dict set connections D $next
    dict unset connections DE
  }
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  dict incr swapped "[$master getName] -> [[$scan getMaster] getName]"
}
dict for {change count} $swapped {
  puts "scan_swap: $count $change"
}
