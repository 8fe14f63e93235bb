# Constraint check on the placed design

set database $::env(CHECK_DB)
set mode_file $::env(CHECK_SDC)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Ports with no clock, bounded by set_max_delay instead
set asynchronous_inputs [expr {[info exists ::env(CHECK_ASYNC)] ? $::env(CHECK_ASYNC) : ""}]

read_db $database
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_views/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
puts "reading $mode_file"
read_sdc $mode_file

# A spare register's clock pin is tied to a constant, so it has no clock
proc tied_clock {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { return 0 }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return 0 }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[get_property [get_cells -of_objects $driver] ref_name] in {sg13g2_tielo sg13g2_tiehi}} { return 1 }
  }
  return 0
}

# Report what the timer finds unconstrained
sta::redirect_string_begin
check_setup -verbose
set findings [sta::redirect_string_end]
set problems 0
set lines [split [string trim $findings] "\n"]
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {input port[s]? missing set_input_delay} $line]} {
    while {[regexp {^\s+(\S+)$} [lindex $lines [expr {$index + 1}]] -> port]} {
      incr index
      if {$port ni $asynchronous_inputs} { puts "FAIL: input $port has no set_input_delay"; incr problems }
    }
  } elseif {[regexp {unclocked register/latch pin} $line]} {
    while {[regexp {^\s+(\S+)$} [lindex $lines [expr {$index + 1}]] -> name]} {
      incr index
      if {![tied_clock $name]} { puts "FAIL: register pin $name has no clock"; incr problems }
    }
  } elseif {$line ne ""} {
    puts "FAIL: $line"
    incr problems
  }
}

if {$problems} {
  puts "check_sdc: $mode_file has $problems problems"
  exit 1
}
puts "check_sdc: $mode_file is clean"
