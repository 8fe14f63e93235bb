# Clamp table against the top layout

set database [expr {[info exists ::env(CLAMP_DB)] ? $::env(CLAMP_DB) : "build/txbf_top/results/6_final.odb"}]
set clamp_table [expr {[info exists ::env(CLAMP_TABLE)] ? $::env(CLAMP_TABLE) : "doc/power.rst"}]
set port_table [expr {[info exists ::env(CLAMP_PORTS)] ? $::env(CLAMP_PORTS) : "doc/interface.rst"}]
set power_intent [expr {[info exists ::env(CLAMP_UPF)] ? $::env(CLAMP_UPF) : "upf/txbf_top.upf"}]
set floorplan [expr {[info exists ::env(CLAMP_FLOORPLAN)] ? $::env(CLAMP_FLOORPLAN) : "doc/floorplan.rst"}]
set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Count failures by kind and print the first ones of each
set failures 0
set failure_kinds {}
proc fail {kind message} {
  incr ::failures
  dict incr ::failure_kinds $kind
  if {[dict get $::failure_kinds $kind] <= 20} { puts "clamps: FAIL $message" }
}

# Stop on anything that cannot be read, rather than check less
proc stop {message} {
  puts "clamps: $message"
  puts "clamps: FAIL, the check could not run"
  exit 2
}
proc read_text {file} {
  if {![file readable $file]} { stop "cannot read $file" }
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# Read a reStructuredText simple table by its header cells
proc read_table {file header} {
  set lines [split [read_text $file] "\n"]
  set rule {^=+( +=+)+ *$}
  for {set index 1} {$index < [llength $lines] - 1} {incr index} {
    set above [lindex $lines [expr {$index - 1}]]
    if {![regexp $rule $above]} { continue }
    set spans [regexp -all -inline -indices {=+} $above]
    set cells [table_cells [lindex $lines $index] $spans]
    if {$cells ne $header} { continue }
    set rows {}
    for {set row [expr {$index + 2}]} {$row < [llength $lines]} {incr row} {
      set line [lindex $lines $row]
      if {[regexp $rule $line]} { return $rows }
      if {[string trim $line] eq ""} { stop "$file: blank line inside the table headed [join $header {, }]" }
      set cells [table_cells $line $spans]
      if {[lindex $cells 0] eq "" && [llength $rows]} {
        set previous [lindex $rows end]
        for {set column 1} {$column < [llength $cells]} {incr column} {
          lset previous $column [string trim "[lindex $previous $column] [lindex $cells $column]"]
        }
        lset rows end $previous
      } else {
        lappend rows $cells
      }
    }
    stop "$file: table headed [join $header {, }] has no closing rule"
  }
  stop "$file: no table headed [join $header {, }]"
}
proc table_cells {line spans} {
  set cells {}
  set count [llength $spans]
  for {set column 0} {$column < $count} {incr column} {
    set first [lindex $spans $column 0]
    set last [expr {$column == $count - 1 ? "end" : [lindex $spans [expr {$column + 1}] 0] - 1}]
    lappend cells [string trim [string map {`` {}} [string range $line $first $last]]]
  }
  return $cells
}

# Split a port such as sym[127:0] into its name and width
proc port_width {text} {
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $text -> name high low]} {
    return [list $name [expr {$high - $low + 1}]]
  }
  if {[regexp {^\w+$} $text]} { return [list $text 1] }
  return {}
}

# Read the clamp table
set table {}
foreach row [read_table $clamp_table {{Partition output} {Top net} Bits Value Gate Instance}] {
  lassign $row output top_net bits value gate group
  set port [port_width $output]
  if {$port eq "" || ![string is integer -strict $bits] || ![regexp {^([01])\M} $value -> value]} {
    stop "$clamp_table: cannot read the clamp row '[join $row { | }]'"
  }
  lassign $port name width
  if {$width != $bits} { fail table "$clamp_table: $output is $width bits wide, the Bits column says $bits" }
  dict set table $name [dict create bits $bits value $value gate $gate group $group top_net $top_net]
}
puts "clamps: $clamp_table lists [dict size $table] partition outputs, [tcl::mathop::+ {*}[lmap name [dict keys $table] {dict get $table $name bits}]] bits"

# Read the clamp column of the partition ports
set listed_ports {}
foreach row [read_table $port_table {Port Dir Function Clamp}] {
  lassign $row port direction function value
  if {$direction ne "out"} { continue }
  set port [port_width $port]
  if {$port eq "" || ![regexp {^([01])\M} $value -> value]} {
    stop "$port_table: cannot read the partition output row '[join $row { | }]'"
  }
  dict set listed_ports [lindex $port 0] $value
}
puts "clamps: $port_table lists [dict size $listed_ports] partition outputs with a clamp"

# Read the isolation strategies, with every other UPF command ignored
set reader [interp create -safe]
proc ignore_command {args} {}
foreach command {upf_version create_power_domain create_supply_port create_supply_net connect_supply_net
                 set_domain_supply_net add_power_state} {
  interp alias $reader $command {} ignore_command
}
set strategies {}
proc record_isolation {name args} {
  if {[llength $args] % 2} { error "set_isolation $name: odd option list" }
  dict set ::strategies $name $args
}
interp alias $reader set_isolation {} record_isolation
set interface_cells {}
proc record_interface_cells {name args} {
  if {[llength $args] % 2} { error "use_interface_cell $name: odd option list" }
  dict set ::interface_cells [dict get $args -strategy] [dict get $args -lib_cells]
}
interp alias $reader use_interface_cell {} record_interface_cells
if {[catch {$reader eval [read_text $power_intent]} message]} {
  stop "$power_intent does not evaluate as Tcl: $message"
}
set isolated {}
dict for {name options} $strategies {
  foreach key {-elements -clamp_value -isolation_signal -isolation_sense} {
    if {![dict exists $options $key]} { stop "$power_intent: strategy $name has no $key" }
  }
  if {[dict get $options -isolation_sense] ne "high"} {
    fail table "$power_intent: strategy $name has isolation sense [dict get $options -isolation_sense], the clamps take high"
  }
  foreach element [dict get $options -elements] {
    if {![regexp {^u_part([0-3])/(\w+)$} $element -> part port]} { stop "$power_intent: cannot read element $element of $name" }
    if {[dict exists $isolated $part $port]} { fail table "$power_intent: $element is in two strategies" }
    dict set isolated $part $port [list [dict get $options -clamp_value] [dict get $options -isolation_signal] $name]
  }
  if {![dict exists $interface_cells $name]} { fail table "$power_intent: strategy $name has no use_interface_cell" }
}
puts "clamps: $power_intent has [dict size $strategies] isolation strategies"

# Read the strip widths as built
set strip_row [lsearch -inline -index 0 [read_table $floorplan {Item {As built}}] Strips]
if {![regexp {S ([0-9.]+) um, C ([0-9.]+) um} [lindex $strip_row 1] -> outer_strip inner_strip]} {
  stop "$floorplan: no strip widths in the Sizes as built table"
}
puts "clamps: strips as built, outer $outer_strip um, inner $inner_strip um"

# Read the layout
if {![file readable $database]} { stop "cannot read $database, set CLAMP_DB to a top database" }
puts "clamps: reading $database"
read_db $database
read_liberty $liberty
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "txbf_top"} { stop "$database holds no txbf_top block" }
set dbu [$block getDbUnitsPerMicron]

# Find the driver of a net, an instance pin or a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return NULL
}
proc plain_name {object} { return [string map {\\ {}} [$object getName]] }

# Collect the registers, ports and constants that drive a pin through logic
proc cone_sources {iterm} {
  set sources {}
  set pending [list $iterm]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending pin]
    set net [$pin getNet]
    if {$net eq "NULL"} { lappend sources "unconnected"; continue }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { lappend sources "undriven [plain_name $net]"; continue }
    if {[string match *dbBTerm* $driver]} { lappend sources "port [$driver getName]"; continue }
    set inst [$driver getInst]
    if {[dict exists $seen $inst]} { continue }
    dict set seen $inst 1
    set inputs [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}]
    if {[[$inst getMaster] isSequential]} {
      lappend sources "register [plain_name $inst]"
    } elseif {[llength $inputs] == 0} {
      lappend sources "constant [plain_name $inst]"
    } else {
      lappend pending {*}$inputs
    }
  }
  return [lsort -unique $sources]
}

# Follow a net through buffers and delay cells to the top's ports
proc buffered_ports {net} {
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { continue }
      lappend pending [[$inst findITerm X] getNet]
    }
  }
  return $ports
}

# Walk every partition output to its clamp
set clamps {}
set registers {}
set unclamped_cells {}
set unclamped_cells_by_pin {}
foreach part {0 1 2 3} {
  set partition [$block findInst u_part$part]
  if {$partition eq "NULL"} { stop "no instance u_part$part" }
  set orientation [$partition getOrient]
  foreach iterm [$partition getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getSigType] ne "SIGNAL"} { continue }
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(\w+)(\[(\d+)\])?$} $pin -> port - bit]} { stop "cannot read partition pin $pin" }
    if {$bit eq ""} { set bit 0 }
    set net [$iterm getNet]
    if {$net eq "NULL"} { fail path "u_part$part/$pin drives nothing"; continue }

    # Expect one load, a clamp of this partition on its A input, besides
    # antenna diodes. Walk through any buffer or delay cell ahead of it,
    # which sits on VDD with a floating input while VDD_TX is off.
    set ahead {}
    while 1 {
      set loads {}
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isOutputSignal] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} { continue }
        lappend loads $load
      }
      if {[llength $loads] != 1} { break }
      set load [lindex $loads 0]
      set inst [$load getInst]
      if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { break }
      lappend ahead "[plain_name $inst] ([[$inst getMaster] getName])"
      set net [[lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
    }
    if {[llength $loads] != 1} {
      fail path "u_part$part/$pin drives [llength $loads] cells ([join [lmap load $loads {plain_name [$load getInst]}] {, }]), not one clamp"
      continue
    }
    if {[llength $ahead]} {
      fail path "u_part$part/$pin passes [join $ahead {, }] before its clamp"
      dict lappend unclamped_cells $part {*}$ahead
    }
    dict set unclamped_cells_by_pin $part $pin $ahead
    set clamp [$load getInst]
    set name [plain_name $clamp]
    set master [[$clamp getMaster] getName]
    if {![regexp "^g_clamp\\\[$part\\\]\\.u_clamps\\.(u_\\w+)\\.g_bit\\\[\\d+\\\]\\.g_\\w+\\.u_gate\$" $name -> group]} {
      fail path "u_part$part/$pin drives $name ($master), which is no clamp of partition $part"
      continue
    }
    if {![regexp {^sg13g2_(and2|or2)_\d+$} $master -> gate]} {
      fail path "$name is a $master, not an and2 or or2 clamp"
      continue
    }
    if {[[$load getMTerm] getName] ne "A"} {
      fail path "u_part$part/$pin reaches $name on its [[$load getMTerm] getName] input, not A"
      continue
    }

    # Find the isolation register behind the clamp's B input
    set sources [cone_sources [$clamp findITerm B]]
    set stage [lsearch -all -inline -regexp $sources "^register g_stage\\\[$part\\\]\\.u_stage\\.(symbol|control)_q"]
    set others [lsearch -all -inline -not -regexp $sources {^register g_stage\[|^port test_mode$}]
    if {[llength $stage] != 1 || [llength $others] || "port test_mode" ni $sources} {
      fail isolation "$name: isolation input comes from [join $sources {, }], not one stage register of partition $part and test_mode"
      continue
    }
    set register [string range [lindex $stage 0] 9 end]
    regexp {\.(symbol|control)_q} $register -> signal
    set signal "isolate_${signal}\[$part\]"
    dict set registers $register $signal

    # Measure from the partition pin to the clamp, across and along the edge
    set pin_box [$iterm getBBox]
    set clamp_box [$clamp getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set clamp_x [expr {([$clamp_box xMin] + [$clamp_box xMax]) / 2.0 / $dbu}]
    set clamp_y [expr {([$clamp_box yMin] + [$clamp_box yMax]) / 2.0 / $dbu}]
    if {$orientation eq "R0"} {
      set across [expr {abs($clamp_x - $pin_x)}]
      set along [expr {abs($clamp_y - $pin_y)}]
    } else {
      set across [expr {abs($clamp_y - $pin_y)}]
      set along [expr {abs($clamp_x - $pin_x)}]
    }
    set inside {}
    foreach other {0 1 2 3} {
      set frame [[$block findInst u_part$other] getBBox]
      if {[$clamp_box xMax] > [$frame xMin] && [$clamp_box xMin] < [$frame xMax]
          && [$clamp_box yMax] > [$frame yMin] && [$clamp_box yMin] < [$frame yMax]} {
        lappend inside u_part$other
      }
    }

    # Check that the clamp lies between the ends of its partition's edge
    set frame [[$block findInst u_part$part] getBBox]
    if {$orientation eq "R0"} {
      set beside [expr {$clamp_y * $dbu >= [$frame yMin] && $clamp_y * $dbu <= [$frame yMax]}]
    } else {
      set beside [expr {$clamp_x * $dbu >= [$frame xMin] && $clamp_x * $dbu <= [$frame xMax]}]
    }

    set ports [buffered_ports [[$clamp findITerm X] getNet]]
    dict set clamps $part $pin [dict create port $port bit $bit instance $name master $master gate $gate group $group \
      register $register signal $signal across $across along $along inside $inside ports $ports beside $beside]
  }
}
puts "clamps: [tcl::mathop::+ {*}[lmap part [dict keys $clamps] {dict size [dict get $clamps $part]}]] partition outputs reach a clamp"

# Find each stage register's output when isolation is engaged. The
# synthesized register may hold the inverse of the RTL value, so its reset
# state in the cell's Liberty is compared with the reset value in its name.
set liberty_text [read_text $liberty]
set engaged_output {}
foreach register [dict keys $registers] {
  set inst [$block findInst [string map {[ \\[ ] \\]} $register]]
  set cell [[$inst getMaster] getName]
  if {![regexp {\$_DFFE?_[PN]N([01])P?_$} $register -> rtl_reset]} {
    stop "$register: no asynchronous reset value in its name"
  }
  set start [string first "cell ($cell)" $liberty_text]
  set end [string first "test_cell" $liberty_text $start]
  if {$start < 0 || $end < 0} { stop "$cell not found in $liberty" }
  set cell_text [string range $liberty_text $start $end]
  if {[regexp {\mclear\s*:} $cell_text] && ![regexp {\mpreset\s*:} $cell_text]} {
    set cell_reset 0
  } elseif {[regexp {\mpreset\s*:} $cell_text] && ![regexp {\mclear\s*:} $cell_text]} {
    set cell_reset 1
  } else {
    stop "$cell has no single clear or preset in $liberty"
  }
  # Isolation is engaged when the RTL register holds 1
  dict set engaged_output $register [expr {$cell_reset == $rtl_reset ? 1 : 0}]
  puts "clamps: [dict get $registers $register] is $register ($cell), output [dict get $engaged_output $register] when engaged"
}

# Evaluate every clamp with the stage registers and test_mode held
set timing_pins {}
foreach cell [get_cells -quiet {g_clamp* g_stage*}] {
  foreach timing_pin [get_pins -of_objects $cell] {
    dict set timing_pins [get_full_name $cell] [get_property $timing_pin lib_pin_name] $timing_pin
  }
}
proc timing_pin {inst_name pin} {
  if {![dict exists $::timing_pins $inst_name $pin]} { stop "no pin $pin on $inst_name in the timing graph" }
  return [dict get $::timing_pins $inst_name $pin]
}
set states {
  engaged  1 0
  released 0 0
  test     1 1
}
foreach {state isolate test_mode} $states {
  foreach register [dict keys $registers] {
    set output [dict get $engaged_output $register]
    set_case_analysis [expr {$isolate ? $output : 1 - $output}] [timing_pin $register Q]
  }
  set_case_analysis $test_mode [get_ports test_mode]
  dict for {part pins} $clamps {
    dict for {pin clamp} $pins {
      set name [dict get $clamp instance]
      dict set clamps $part $pin ${state}_b [sta::pin_sim_logic_value [timing_pin $name B]]
      dict set clamps $part $pin ${state}_x [sta::pin_sim_logic_value [timing_pin $name X]]
    }
  }
}

# Compare every clamp with the tables and with the floorplan
if {[info exists ::env(CLAMP_LIST)]} {
  set listing [open $::env(CLAMP_LIST) w]
  puts $listing "partition pin clamp gate value across_um along_um cells_ahead"
}
set checked 0
set largest {}
dict for {part pins} $clamps {
  set bits {}
  dict for {pin record} $pins {
    dict with record {}
    incr checked
    set pass [expr {$gate eq "and2" ? 1 : 0}]
    dict incr bits $port

    # Clamp value, and the clamp open outside isolation and in test mode
    if {$engaged_x ni {0 1}} {
      fail isolation "u_part$part/$pin: $instance reads $engaged_x with isolation engaged"
      continue
    }
    set value $engaged_x
    if {$engaged_b != 1 - $pass} { fail isolation "u_part$part/$pin: $instance has B = $engaged_b with isolation engaged" }
    if {$released_b != $pass} { fail isolation "u_part$part/$pin: $instance has B = $released_b with isolation released, so it blocks the output" }
    if {$test_b != $pass} { fail isolation "u_part$part/$pin: $instance has B = $test_b in test mode, so it blocks the output" }

    # Clamp table row
    if {![dict exists $table $port]} {
      fail table "u_part$part/$pin ($instance) has no row in $clamp_table"
    } else {
      set row [dict get $table $port]
      if {[dict get $row value] != $value} { fail table "u_part$part/$pin: $clamp_table gives clamp value [dict get $row value], $instance clamps to $value" }
      if {[dict get $row gate] ne $gate} { fail table "u_part$part/$pin: $clamp_table gives gate [dict get $row gate], $instance is an $gate" }
      if {[dict get $row group] ne $group} { fail table "u_part$part/$pin: $clamp_table gives instance [dict get $row group], the clamp is $instance" }
      set top_net [dict get $row top_net]
      if {[regexp {^\w+$} $top_net] && [$block findBTerm "$top_net\[0\]"] ne "NULL"} {
        set wanted "$top_net\[[expr {[dict get $row bits] * $part + $bit}]\]"
        if {$ports ne [list $wanted]} { fail table "u_part$part/$pin: $clamp_table gives top net $top_net, $instance reaches [expr {[llength $ports] ? [join $ports {, }] : {no port}}] instead of $wanted" }
      } elseif {[llength $ports]} {
        fail table "u_part$part/$pin: $instance reaches port [join $ports {, }], but $clamp_table gives the top net '$top_net'"
      }
    }

    # Partition port table
    if {![dict exists $listed_ports $port]} {
      fail table "u_part$part/$pin has no clamp in $port_table"
    } elseif {[dict get $listed_ports $port] != $value} {
      fail table "u_part$part/$pin: $port_table gives clamp value [dict get $listed_ports $port], $instance clamps to $value"
    }

    # Isolation strategy
    if {![dict exists $isolated $part $port]} {
      fail table "u_part$part/$port is in no isolation strategy of $power_intent"
    } else {
      lassign [dict get $isolated $part $port] upf_value upf_signal strategy
      if {$upf_value != $value} { fail table "u_part$part/$pin: strategy $strategy clamps to $upf_value, $instance clamps to $value" }
      if {$upf_signal ne $signal} { fail table "u_part$part/$pin: strategy $strategy names $upf_signal, $instance is isolated by $signal ($register)" }
      if {[dict exists $interface_cells $strategy] && $master ni [dict get $interface_cells $strategy]} {
        fail table "u_part$part/$pin: $instance is a $master, which strategy $strategy does not list in use_interface_cell"
      }
    }

    if {[info exists listing]} {
      puts $listing "u_part$part $pin $instance $gate $value [format %.2f $across] [format %.2f $along] [llength [dict get $unclamped_cells_by_pin $part $pin]]"
    }

    # Symbol clamps lie in the inner strip, the rest in the outer strip
    if {$group eq "u_symbol"} {
      set strip inner
      set width $inner_strip
    } else {
      set strip outer
      set width $outer_strip
    }
    if {[llength $inside]} { fail placement "u_part$part/$pin: $instance lies over [join $inside {, }]" }
    if {$across > $width} {
      fail placement "u_part$part/$pin: $instance lies [format %.2f $across] um across the edge from its pin, beyond the $strip strip's $width um"
    }

    # Every clamp lies level with its pin, within its strip's width along
    # the edge, as Floorplan and power places them
    if {$along > $width} {
      fail placement "u_part$part/$pin: $instance lies [format %.2f $along] um along the edge from its pin, beyond the $strip strip's $width um"
    }
    if {$strip eq "inner" && !$beside} {
      fail placement "u_part$part/$pin: $instance lies beyond the ends of u_part$part's edge"
    }
    if {![dict exists $largest $strip] || $across + $along > [dict get $largest $strip]} {
      dict set largest $strip [expr {$across + $along}]
      dict set largest $strip-clamp "$instance, [format %.2f $across] um across and [format %.2f $along] um along"
    }
  }

  # Every listed output exists on the partition at its width
  dict for {port row} $table {
    if {![dict exists $bits $port]} {
      fail table "$clamp_table lists $port, which is no output of u_part$part"
    } elseif {[dict get $bits $port] != [dict get $row bits]} {
      fail table "$clamp_table gives $port [dict get $row bits] bits, [dict get $bits $port] of u_part$part reached a clamp"
    }
  }
}
foreach port [dict keys $listed_ports] {
  if {![dict exists $table $port]} { fail table "$port_table gives $port a clamp, $clamp_table has no row for it" }
}
if {[info exists listing]} { close $listing }
dict for {part cells} $unclamped_cells {
  set masters {}
  foreach cell $cells { dict incr masters [lindex $cell end] }
  puts "clamps: u_part$part has [llength $cells] cells between its pins and their clamps: [join [lmap {master count} $masters {string cat $count " " [string trim $master ()]}] {, }]"
}
foreach strip {inner outer} {
  if {[dict exists $largest $strip]} {
    puts "clamps: farthest clamp from its pin in the $strip strip, [format %.2f [dict get $largest $strip]] um: [dict get $largest $strip-clamp]"
  }
}

# Verdict
set listed_bits [tcl::mathop::+ {*}[lmap port [dict keys $table] {dict get $table $port bits}]]
if {$checked != 4 * $listed_bits} { fail table "$checked clamps checked, the table gives $listed_bits a partition" }
puts "clamps: $checked partition outputs checked, [llength [dict keys $registers]] isolation registers"
puts "clamps: failures by kind: [join [lmap kind {table isolation path placement} {string cat $kind " " [expr {[dict exists $failure_kinds $kind] ? [dict get $failure_kinds $kind] : 0}]}] {, }]"
if {$failures} {
  puts "clamps: FAIL, $failures failures"
  exit 1
}
puts "clamps: PASS"
