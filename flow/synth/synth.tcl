source $::env(SCRIPTS_DIR)/synth_preamble.tcl
set top $::env(DESIGN_NAME)

read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $top

# memory word widths, before synthesis widens the words
set memories {}
if {[env_var_equals SYNTH_MEMORY_WORD_NAMES 1]} {
  foreach line [split [tee -q -s result.string dump m:*] "\n"] {
    if {[regexp {^module \\?(\S+)$} $line -> module]} {
      continue
    }
    if {[regexp {^\s*memory (.*)\\(\S+)$} $line -> geometry name]} {
      set width 1
      regexp {width (\d+)} $geometry -> width
      lappend memories $module $name $width
    }
  }
}

# generic synthesis, module by module
synth -top $top -run :check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
techmap -map $::env(LATCH_MAP_FILE)

# flops keep their register names
splitnets

# Where every port of a memory reaches a whole group of words, synthesis
# widens the memory to one word per group, and its registers then carry a bit
# index across the group. They are renamed to the word and bit of the RTL's
# array, through a temporary name because the old and new names overlap.
foreach {module name width} $memories {
  yosys cd $module
  set bits {}
  foreach wire [tee -q -s result.string select -list w:*] {
    set wire [string range $wire [expr {[string first / $wire] + 1}] end]
    if {[string equal -length [string length $name] $name $wire] &&
        [regexp {^\[(\d+)\]\[(\d+)\]$} [string range $wire [string length $name] end] -> group bit]} {
      lappend bits $group $bit
    }
  }
  set group_width 0
  foreach {group bit} $bits {
    set group_width [expr {max($group_width, $bit + 1)}]
  }
  if {$group_width > $width && $group_width % $width == 0} {
    set factor [expr {$group_width / $width}]
    set renames {}
    foreach {group bit} $bits {
      lappend renames [format {%s[%d][%d]} $name $group $bit] \
                      [format {%s[%d][%d]} $name [expr {$group * $factor + $bit / $width}] [expr {$bit % $width}]]
    }
    foreach {wire renamed} $renames {
      yosys rename $wire $renamed.widened
    }
    foreach {wire renamed} $renames {
      yosys rename $renamed.widened $renamed
    }
  }
  yosys cd
}

yosys rename -wire -suffix _reg t:*DFF*

# The arithmetic building blocks are dissolved into their parents, so that
# constant rows and common terms are optimised across them.
keep_hierarchy
foreach name [env_var_or_empty SYNTH_FLATTEN_MODULES] {
  setattr -mod -unset keep_hierarchy "$name\$*"
}
if {!$::env(SYNTH_HIERARCHICAL)} {
  setattr -mod -unset keep_hierarchy
}
flatten
opt -full -purge

# clock gates, only on register groups of CLOCK_GATE_MIN_FLOPS or more
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Every inferred gate takes its test enable from scan_en, so that the chains
# shift through it. The port is threaded down to each module that holds a gate.
set gates [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R n:*clockgate* %i]
if {[llength $gates]} {
  if {![llength [tee -q -s result.string select -list $top/i:scan_en]]} {
    error "$top has inferred clock gates but no scan_en input"
  }
  select -set gated t:ICGx1_ASAP7_75t_R n:*clockgate* %i %m
  set size 0
  while {[set grown [llength [tee -q -s result.string select -list @gated]]] > $size} {
    set size $grown
    select -set gated @gated @gated %C %m %u
  }
  add -global_input scan_en 1 @gated
  foreach gate $gates {
    set split [string first / $gate]
    yosys cd [string range $gate 0 [expr {$split - 1}]]
    connect -port [string range $gate [expr {$split + 1}] end] SE scan_en
    yosys cd
  }
}

# flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# cell mapping
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v

# cell counts of the flat netlist
setattr -mod -unset keep_hierarchy
flatten
proc count {pattern} {
  global top
  return [llength [tee -q -s result.string select -list $top/t:$pattern]]
}
set cells [count *]
set buffers [count BUF*]
set ties [count TIE*]
set report [open $::env(REPORTS_DIR)/synth_cells.txt w]
puts $report "cells $cells"
puts $report "buffers $buffers"
puts $report "ties $ties"
puts $report "logic_cells [expr {$cells - $buffers - $ties}]"
puts $report "flops [count DFF*]"
puts $report "clock_gates [count ICG*]"
puts $report "macros [count fakeregfile_*]"
puts $report "blocks [count ahm_lane]"
foreach {flavour suffix} {lvt L rvt R slvt SL} {
  set number [count *_ASAP7_75t_$suffix]
  puts $report [format "%s %d %.1f%%" $flavour $number [expr {100.0 * $number / max($cells, 1)}]]
}
close $report
