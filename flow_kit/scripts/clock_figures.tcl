# Clock tree figures

set database $::env(CLOCK_FIGURES_DB)
set corner $::env(CLOCK_FIGURES_CORNER)
puts "clock_figures: corner $corner, database $database, parasitics $::env(CLOCK_FIGURES_SPEF)"

# Load one corner with its extracted wires
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(CLOCK_FIGURES_SDC)
read_spef -corner $corner $::env(CLOCK_FIGURES_SPEF)

# Report each clock's insertion delay at its registers
foreach clock [all_clocks] {
  if {![llength [get_property $clock sources]]} {
    continue
  }
  set name [get_property $clock full_name]
  puts [format "clock_figures: %s insertion delay %.3f ns, mean over its registers" $name [mean_clock_arrival $name]]
}

# Count the buffers and inverters on the clock nets
set buffers 0
set inverters 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  if {[string match *inv* $master]} {
    incr inverters
  } else {
    incr buffers
  }
}
puts "clock_figures: $buffers buffers and $inverters inverters drive clock nets"

# Report the clock network's power with the default activity
with_output_to_variable power {report_power -corner $corner}
foreach line [split $power \n] {
  if {[regexp {^(Clock|Total)\s} $line]} {
    puts "clock_figures: power [regsub -all {\s+} [string trim $line] { }]"
  }
}
