# STAGE_ODB=... [SPEF=...] [CORNER=slow] openroad -exit flow/clock_branches.tcl
#
# Reads a clock tree branch by branch: which cells lie between each clock's
# source and the earliest and the latest register clock pins, and how the
# register arrivals group by the kind of branch (through a clock gate or
# not, number of tree stages). Reads the same database and parasitics as
# flow/clock_report.tcl; prints only, judges nothing.
source [file join [file dirname [file normalize [info script]]] sta_load.tcl]
sta::find_timing

proc clock_arrival { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" || ![regexp {\S+ (\S+) ([v^]) \(clock} [$path tag] -> clock edge] } {
    return ""
  }
  set time [$path arrival]
  if { $edge eq "v" } {
    set time [expr { $time - [[sta::find_clock $clock] time fall] }]
  }
  return [list $clock [expr { $time * 1e9 }]]
}

# the clock input of a tree cell: the one input pin whose net carries a clock
proc clock_input { inst } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set mterm [[$iterm getMTerm] getName]
    if { $mterm in {A CLK} } {
      return $iterm
    }
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if { $pin ne "" && [clock_arrival $pin] ne "" } {
        return $iterm
      }
    }
  }
  return "NULL"
}

# the cells from the source down to a sink's clock pin, as {name master arrival} rows
proc tree_path { sink_iterm } {
  set rows {}
  set iterm $sink_iterm
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      break
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set pin [get_pins -quiet [$inst getName]/[[$driver getMTerm] getName]]
    set time [expr { $pin eq "" ? "" : [lindex [clock_arrival $pin] 1] }]
    set rows [linsert $rows 0 [list [$inst getName] [[$inst getMaster] getName] $time]]
    if { [[$inst getMaster] isPad] || [[$inst getMaster] isBlock] } {
      break
    }
    set iterm [clock_input $inst]
    if { $iterm eq "NULL" } {
      break
    }
  }
  return $rows
}

proc stats { values } {
  set values [lsort -real $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  return [format "%6d %8.3f %8.3f %8.3f %8.3f" [llength $values] [lindex $values 0] $mean \
    [lindex $values end] [expr { [lindex $values end] - [lindex $values 0] }]]
}

set block [ord::get_db_block]
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  if { [get_property $pin lib_pin_name] in {A_CLK A_BIST_CLK} } {
    continue
  }
  set found [clock_arrival $pin]
  if { $found eq "" } {
    continue
  }
  lassign $found clock time
  if { $clock ni {clk_core clk_link} } {
    continue
  }
  dict lappend sinks $clock [list $time [get_full_name $pin] $pin]
}

foreach clock [lsort [dict keys $sinks]] {
  set list [lsort -real -index 0 [dict get $sinks $clock]]
  puts "== $clock: [llength $list] register clock pins"
  set groups [dict create]
  foreach entry $list {
    lassign $entry time name pin
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || $iterm eq "" } {
      error "no database pin for $name"
    }
    set rows [tree_path $iterm]
    set gated [expr { [llength [lsearch -all -regexp [lsort -unique [lmap r $rows { lindex $r 1 }]] {lgcp|slgcp}]] > 0 ? "gated" : "free" }]
    set muxes [llength [lsearch -all -regexp [lmap r $rows { lindex $r 1 }] {mux}]]
    set stages [llength $rows]
    dict lappend groups [format "%-5s %2d stages, %d mux" $gated $stages $muxes] $time
    dict set paths $name $rows
  }
  puts [format "%-26s %6s %8s %8s %8s %8s" branch sinks "min" "mean" "max" "spread"]
  foreach key [lsort [dict keys $groups]] {
    puts [format "%-26s %s" $key [stats [dict get $groups $key]]]
  }
  foreach {label entries} [list earliest [lrange $list 0 2] latest [lrange $list end-2 end]] {
    foreach entry $entries {
      lassign $entry time name pin
      puts [format "%s %.3f ns  %s" $label $time $name]
      foreach row [dict get $paths $name] {
        lassign $row inst master at
        puts [format "    %8s  %-22s %s" [expr { $at eq "" ? "-" : [format %.3f $at] }] $master $inst]
      }
    }
  }
}
