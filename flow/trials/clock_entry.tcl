# Partition clock entry figures

set database $::env(CLOCK_DB)
set spef $::env(CLOCK_SPEF)
set view $::env(CLOCK_VIEW)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Read the routed partition at the slow corner with its extracted wires
read_db $database
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_views/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
set ::clock_tree_built 1
source flow/txbf_partition/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Report the pin's capacitance and tree delays in the slow view
set text [read [open $view]]
regexp {pin\("tx_clk"\) \{.*?capacitance : ([0-9.]+);} $text -> view_capacitance
regexp {pin\("tx_clk"\) \{.*?min_clock_tree_path;.*?cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> view_min
regexp {pin\("tx_clk"\) \{.*?max_clock_tree_path;.*?cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> view_max
puts [format "clock_entry: view pin capacitance %.1f fF, clock tree path %.3f to %.3f ns (rise)" \
  [expr {$view_capacitance * 1000}] $view_min $view_max]

# Report the wire behind the pin and the first cell it drives
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet tx_clk]
sta::redirect_string_begin
report_net -digits 4 tx_clk
set report [sta::redirect_string_end]
if {![regexp {Wire capacitance:\s*([0-9.]+)} $report -> wire_capacitance]} { error "no wire capacitance in: $report" }
puts [format "clock_entry: tx_clk net %.1f fF of wire at the slow corner, %d loads" \
  [expr {$wire_capacitance * 1000}] [expr {[llength [$net getITerms]]}]]
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_antennanp"} continue
  lassign [$inst getLocation] x y
  set pin [get_pins $name/[[$iterm getMTerm] getName]]
  puts [format "clock_entry: first cell %s (%s) at (%.1f, %.1f) um, input slew %.3f ns at the slow corner" \
    $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [get_property $pin slew_max_rise]]
}

# Report the slew into the tree's first buffer, where the pin drives no buffer
foreach inst [$block getInsts] {
  if {![string match clkbuf_0_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  puts [format "clock_entry: tree root %s at (%.1f, %.1f) um, input slew %.3f ns" [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [get_property [get_pins [$inst getName]/A] slew_max_rise]]
}
