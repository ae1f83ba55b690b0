source $::env(POWER_PLATFORM)
source [file dirname [info script]]/names.tcl

proc fail {message} {
  puts stderr "idle-power: $message"
  exit 1
}

proc report_lines {name command} {
  set path $::env(POWER_WORK_DIR)/$name.rpt
  {*}$command > $path
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  return $lines
}

# Brackets in an instance name are escaped to be taken literally, and those
# of a bus bit are not.
proc find_pin {name} {
  foreach pattern [list [string map {[ \\[ ] \\]} $name] $name] {
    foreach command {get_pins get_ports} {
      set object [$command -quiet $pattern]
      if {[llength $object] == 1} {
        return $object
      }
    }
  }
  fail "no pin $name in $::env(POWER_DB)"
}

proc activity {name} {
  return [get_property [find_pin $name] activity]
}

# clock gates reached from the clock port through buffers only
proc root_gates {block} {
  set gates {}
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend gates [$inst getName]
      } elseif {[string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $gates
}

read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)

# extracted parasitics and the built tree of a routed level, or placement
# estimates and an ideal clock before that
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set_propagated_clock [all_clocks]
  set parasitics "SPEF $::env(POWER_SPEF)"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# a gated clock has no transitions while its gate is closed
suppress_message STA 1453

# names as simulated, once the parasitics are attached
set block [ord::get_db_block]
rename_hidden_instances $block

# Every input port and every cell output takes its activity from the
# simulation, and loads take their driver's. The simulation names the net of
# an output port after the port, so its driver is given the port's activity,
# except for a buffer, whose activity follows from its input exactly.
# The database escapes brackets in some names, and the power reports never do.
set driver_pins {}
set port_drivers {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set ports [$net getBTerms]
  foreach bterm $ports {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend driver_pins [string map {\\ {}} [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $ports] == 0} {
      lappend driver_pins $pin
    } elseif {![string match BUF* [[$inst getMaster] getName]]} {
      lappend port_drivers [[lindex $ports 0] getName] $pin
    }
  }
}

set gates {}
if {$::env(POWER_LEVEL) eq "lane"} {
  set gates [root_gates $block]
  if {$gates eq {}} {
    fail "no clock gate at the clock port of $::env(POWER_DB)"
  }
}

# one dump for each run and instance of this level, by its path in the testbench
set result [open $::env(POWER_RESULT) w]
puts $result [list parasitics $parasitics]
foreach run {idle workload} {
  foreach path $::env(POWER_INSTANCES) {
    set instance [lindex [split $path .] end]
    set vcd $::env(POWER_ACTIVITY)/${run}_$path.vcd
    read_vcd -scope TOP/ahm_tb/[string map {. /} $path] $vcd
    foreach {port pin} $port_drivers {
      lassign [activity $port] density duty
      set_power_activity -pins [find_pin $pin] -density [expr {$density * [sta::time_ui_sta 1.0]}] -duty $duty
    }

    set annotated {}
    foreach line [report_lines annotation_${run}_$instance {report_activity_annotation -report_annotated}] {
      if {[regexp {^\s*vcd\s+(\S+)$} $line -> pin]} {
        dict set annotated $pin 1
      }
    }
    set missing [lmap pin $driver_pins {expr {[dict exists $annotated $pin] ? [continue] : $pin}}]
    if {[llength $missing] > 0} {
      fail "$run: [llength $missing] of [llength $driver_pins] driving pins of $instance have no activity in $vcd, such as [lrange $missing 0 4]"
    }
    puts "$run: all [llength $driver_pins] driving pins of $instance have activity in $vcd"

    # standard cells are every group but the macros
    set groups {}
    foreach line [report_lines power_${run}_$instance {report_power -digits 6}] {
      if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group - - - total]} {
        dict set groups $group $total
      }
    }
    foreach group {Sequential Combinational Clock Macro Pad Total} {
      if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
        fail "$run: no $group line in the power report of $instance"
      }
    }
    set standard_cells [expr {[dict get $groups Total] - [dict get $groups Macro]}]
    puts $result [list $run $instance $standard_cells]

    # the idle interval must have every lane gated and APB quiet
    if {$run eq "idle"} {
      foreach gate $gates {
        puts $result [list gate $instance $gate {*}[activity $gate/GCLK]]
      }
      if {$::env(POWER_LEVEL) eq "top"} {
        foreach port {psel s_axis_tvalid} {
          puts $result [list port $port {*}[activity $port]]
        }
      }
    }
  }
}
close $result
