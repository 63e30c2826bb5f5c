# ---------------------------------------------------------------------------
# upf_check.tcl
# Power intent read on the routed level
# ---------------------------------------------------------------------------

source flow/common.tcl

read_views slow
read_db $results/final.odb

set failures 0
set report [open $::env(UPF_REPORT) w]

proc note {text} {
  puts $::report $text
  puts "upf: $text"
}

proc fail {text} {
  incr ::failures
  note "FAIL $text"
}

# ===========================================================================
# Power intent
# ===========================================================================

# The supply commands leave no trace in the database, so their arguments are
# kept as they are read, and the command itself still runs.
set upf_calls {}
foreach command {create_supply_net create_supply_set create_power_domain add_port_state set_isolation
                 use_interface_cell} {
  if {[llength [info commands $command]]} {
    rename $command upf_read_$command
    proc $command {args} [format {
      lappend ::upf_calls [list %1$s $args]
      uplevel 1 [list upf_read_%1$s {*}$args]
    } $command]
  } else {
    fail "the layout tool has no command $command"
  }
}

if {[catch {read_upf -file $::env(UPF_FILE)} message]} {
  fail "read_upf stopped: $message"
}
note "read $::env(UPF_FILE) on $results/final.odb"

# Name and options of one recorded command, with repeated options as lists
proc options_of {words} {
  set name [lindex $words 0]
  set options [dict create]
  for {set i 1} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {[string index $word 0] ne "-"} {
      continue
    }
    set next [lindex $words [expr {$i + 1}]]
    if {$i + 1 < [llength $words] && [string index $next 0] ne "-"} {
      dict lappend options $word $next
      incr i
    } else {
      dict set options $word 1
    }
  }
  return [list $name $options]
}

proc calls_of {command} {
  set found {}
  foreach call $::upf_calls {
    lassign $call name words
    if {$name eq $command} {
      lappend found [options_of $words]
    }
  }
  return $found
}

proc option {options key} {
  if {[dict exists $options $key]} {
    return [join [dict get $options $key]]
  }
  return {}
}

set block [ord::get_db_block]

# ===========================================================================
# Supply nets
# ===========================================================================

set supply_roles [dict create]
set supply_sets  [dict create]
foreach call [calls_of create_supply_set] {
  lassign $call set_name options
  foreach function [dict get $options -function] {
    lassign $function role net
    dict set supply_sets $set_name $role $net
    dict set supply_roles $net $role
  }
}

foreach call [calls_of create_supply_net] {
  lassign $call net_name options
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "supply net $net_name is not in the design"
    continue
  }
  set type [$net getSigType]
  set role [expr {[dict exists $supply_roles $net_name] ? [dict get $supply_roles $net_name] : ""}]
  if {($role eq "power" && $type ne "POWER") || ($role eq "ground" && $type ne "GROUND")} {
    fail "supply net $net_name is $type in the design and $role in the intent"
  } elseif {![$net isSpecial]} {
    fail "supply net $net_name is not a special net"
  } else {
    note "supply net $net_name: $type, [llength [$net getITerms]] supply pins"
  }
}

# Both rails must run at one voltage where the intent asks for no shifter
set on_volts {}
foreach call [calls_of add_port_state] {
  lassign $call port options
  foreach state [dict get $options -state] {
    lassign $state state_name volts
    if {$state_name eq "ON"} {
      lappend on_volts $volts
    }
  }
}
if {[llength [lsort -unique $on_volts]] > 1} {
  fail "rails are on at [join [lsort -unique $on_volts] {, }] V, so a no-shift strategy does not hold"
}

# ===========================================================================
# Domains
# ===========================================================================

set scope_domain ""
set domain_of [dict create]
set domain_supply [dict create]
foreach call [calls_of create_power_domain] {
  lassign $call domain options
  foreach supply [expr {[dict exists $options -supply] ? [dict get $options -supply] : {}}] {
    lassign $supply handle set_name
    if {$handle eq "primary"} {
      if {![dict exists $supply_sets $set_name]} {
        fail "domain $domain takes supply set $set_name, which the intent does not create"
        continue
      }
      dict set domain_supply $domain [dict get $supply_sets $set_name]
    }
  }
}

foreach domain [$block getPowerDomains] {
  set name [$domain getName]
  if {![dict exists $domain_supply $name]} {
    fail "domain $name has no primary supply"
    continue
  }
  set members {}
  foreach element [$domain getElements] {
    if {$element in {. ""}} {
      set scope_domain $name
      continue
    }
    set inst [$block findInst $element]
    if {$inst eq "NULL"} {
      fail "domain $name names $element, which is no instance of the design"
      continue
    }
    dict set domain_of $element $name
    lappend members $element
  }
  set supply [dict get $domain_supply $name]
  note "domain $name: [expr {$name eq $scope_domain ? {scope and } : {}}][llength $members] instances\
        ([join $members { }]), power [dict get $supply power], ground [dict get $supply ground]"
}
if {$scope_domain eq ""} {
  fail "no domain holds the top scope"
}

# Every supply pin must sit on the nets of its own domain
set wrong_supply 0
set supply_pins 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set domain [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : $scope_domain}]
  if {![dict exists $domain_supply $domain]} {
    continue
  }
  set supply [dict get $domain_supply $domain]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set wanted [dict get $supply [expr {$type eq "POWER" ? "power" : "ground"}]]
    set net [$iterm getNet]
    set actual [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
    if {$actual ne $wanted} {
      incr wrong_supply
      if {$wrong_supply <= 20} {
        fail "$name/[[$iterm getMTerm] getName] is on $actual, and domain $domain asks for $wanted"
      }
    }
  }
}
if {$wrong_supply > 20} {
  fail "[expr {$wrong_supply - 20}] more supply pins off their domain's nets"
}
note "supply pins: $supply_pins checked, $wrong_supply on another net"

# Hard blocks by domain
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set name [$inst getName]
    set domain [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : $scope_domain}]
    note "block $name ([[$inst getMaster] getName]): domain $domain"
  }
}

# ===========================================================================
# Isolation
# ===========================================================================

# Value of a Liberty function with the given pin values
proc evaluate {function values} {
  set expression $function
  dict for {pin value} $values {
    set expression [regsub -all "\\m$pin\\M" $expression $value]
  }
  set expression [string map {* && + ||} $expression]
  return [expr "($expression) ? 1 : 0"]
}

proc is_register {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG)} [$master getName]]}]
}

# Registers and ports behind a net, through gates, as a sorted list
proc source_cone {net {depth 0}} {
  if {[dict exists $::cone_cache $net]} {
    return [dict get $::cone_cache $net]
  }
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found port:[$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register [$inst getMaster]] || $depth > 64} {
      lappend found [$inst getName]
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[source_cone [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::cone_cache $net $found
  return $found
}
set cone_cache [dict create]

# Strategies with the pins they name, the most closely named first
set strategies [dict create]
foreach call [calls_of set_isolation] {
  lassign $call strategy options
  dict set strategies $strategy $options
}
set cells_of [dict create]
foreach call [calls_of use_interface_cell] {
  lassign $call implementation options
  foreach strategy [option $options -strategy] {
    dict lappend cells_of $strategy {*}[option $options -lib_cells]
  }
}

proc names_pin {elements inst port} {
  set base [regsub {\[\d+\]$} $port {}]
  foreach element $elements {
    if {$element in [list $inst $inst/$base $inst/$port]} {
      return 1
    }
  }
  return 0
}

# The strategy of one output pin: a strategy that names the pin comes ahead
# of one that covers the domain's outputs
proc strategy_of {domain inst port} {
  set chosen ""
  set rank 0
  dict for {strategy options} $::strategies {
    if {[option $options -domain] ne $domain} {
      continue
    }
    if {[names_pin [option $options -exclude_elements] $inst $port]} {
      continue
    }
    if {[names_pin [option $options -elements] $inst $port]} {
      if {$rank < 2} {
        set chosen $strategy
        set rank 2
      }
    } elseif {[option $options -elements] eq "" && [option $options -applies_to] in {outputs both}} {
      if {$rank < 1} {
        set chosen $strategy
        set rank 1
      }
    }
  }
  return $chosen
}

set isolations [dict create]
foreach isolation [$block getIsolations] {
  dict set isolations [$isolation getName] $isolation
}

set uncovered {}
set sources [dict create]
set clamps [dict create]
dict for {element domain} $domain_of {
  if {$domain eq $scope_domain} {
    continue
  }
  set inst [$block findInst $element]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set port [[$iterm getMTerm] getName]
    set strategy [strategy_of $domain $element $port]
    if {$strategy eq ""} {
      lappend uncovered $element/$port
      continue
    }
    set options [dict get $strategies $strategy]
    if {[dict exists $options -no_isolation]} {
      continue
    }
    if {![dict exists $isolations $strategy]} {
      fail "strategy $strategy is not in the database after read_upf"
      continue
    }
    set isolation [dict get $isolations $strategy]
    set net [$iterm getNet]
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    if {[llength [$net getBTerms]] || [llength $loads] != 1} {
      fail "$element/$port reaches [llength $loads] pins and [llength [$net getBTerms]] ports, not one clamp"
      continue
    }
    set load [lindex $loads 0]
    set clamp [$load getInst]
    set master [[$clamp getMaster] getName]
    if {$master ni [dict get $cells_of $strategy] || [dict exists $domain_of [$clamp getName]]} {
      fail "$element/$port enters [$clamp getName] ($master), not a cell of $strategy in the parent"
      continue
    }

    set isolation_power [dict get $supply_sets [option $options -isolation_supply_set] power]
    foreach pin [$clamp getITerms] {
      if {[[$pin getMTerm] getSigType] eq "POWER" && [[$pin getNet] getName] ne $isolation_power} {
        fail "[$clamp getName] is on [[$pin getNet] getName], and $strategy asks for $isolation_power"
      }
    }

    # Function of the clamp with the lane pin at either value and the
    # enable at its isolating level
    set data [[$load getMTerm] getName]
    set enable ""
    set output ""
    foreach pin [$clamp getITerms] {
      set name [[$pin getMTerm] getName]
      if {[$pin isInputSignal] && $name ne $data} {
        set enable $pin
      } elseif {[$pin isOutputSignal]} {
        set output $name
      }
    }
    set function [get_property [get_lib_pins */$master/$output] function]
    set active [expr {[$isolation getIsolationSense] eq "low" ? 0 : 1}]
    set enable_pin [[$enable getMTerm] getName]
    set clamp_value [$isolation getClampValue]
    foreach value {0 1} {
      set held   [evaluate $function [dict create $data $value $enable_pin $active]]
      set passed [evaluate $function [dict create $data $value $enable_pin [expr {1 - $active}]]]
      if {$held != $clamp_value || $passed != $value} {
        fail "[$clamp getName] ($function) does not clamp to $clamp_value at $enable_pin = $active"
        break
      }
    }

    # Isolation enable, named by the registers and ports behind it
    set cone [source_cone [$enable getNet]]
    dict lappend sources $strategy $cone
    dict incr clamps $strategy
  }
}

if {[llength $uncovered]} {
  fail "[llength $uncovered] outputs of switched domains are not covered by any isolation strategy:\
        [join [lrange $uncovered 0 9] { }][expr {[llength $uncovered] > 10 ? { ...} : {}}]"
}

# Each strategy has one isolation signal. Its hierarchy must hold every
# register behind the clamps' enables.
dict for {strategy options} $strategies {
  if {[dict exists $options -no_isolation]} {
    continue
  }
  if {![dict exists $clamps $strategy]} {
    fail "strategy $strategy covers no output of the design"
    continue
  }
  set signal [option $options -isolation_signal]
  set scope [file dirname $signal]
  set distinct [lsort -unique [dict get $sources $strategy]]
  if {[llength $distinct] != 1} {
    fail "strategy $strategy names one signal ($signal), and its [dict get $clamps $strategy] clamps are enabled\
          from [llength $distinct] different sources: [join [lmap cone $distinct {join $cone +}] {, }]"
    continue
  }
  set cone [lindex $distinct 0]
  set registers [lsearch -all -inline -not $cone port:*]
  if {![llength $registers]} {
    fail "strategy $strategy: no register drives the clamp enables"
    continue
  }
  foreach register $registers {
    if {$scope ne "." && ![string match $scope.* $register]} {
      fail "strategy $strategy names $signal, and its clamps are enabled from $register"
    }
  }
  set supply [dict get $supply_sets [option $options -isolation_supply_set]]
  note "strategy $strategy: [dict get $clamps $strategy] clamps ([join [dict get $cells_of $strategy] { }]),\
        clamp [[dict get $isolations $strategy] getClampValue], sense [[dict get $isolations $strategy] getIsolationSense],\
        signal $signal from [join $cone { + }], supply [dict get $supply power]"
}

note "[expr {$failures ? "$failures failures" : "intent agrees with the design"}]"
close $report
if {$failures} {
  exit 1
}
