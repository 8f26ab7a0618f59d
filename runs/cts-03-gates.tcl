# Clock gates whose registers come late. The tree builder hangs each gate on a
# leaf of the register tree and builds the gated branch below it, so every
# gated register carries the gate and its own branch on top of a full leaf
# (cts-02: output FIFO entries at 4.0 to 4.35 ns against a mean of 3.6). Each
# gate whose registers' mean arrival lies more than GATE_LATE_NS after the
# median of the ungated clk_core registers is moved up its own tree, to the
# net whose arrival is earlier by that lateness and which has fanout to spare.
# Sourced from cts_post.tcl, which defines ::pin_arrival and ::tree_nets.

set block [ord::get_db_block]
set late_limit 0.15

# register clock pins reached from a net through tree buffers
proc ::registers_below { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] } {
      set out [[$inst findITerm [expr { [string match sg13g2_buf_* $master] ? "X" : "Y" }]] getNet]
      if { $out ne "NULL" } {
        lappend found {*}[::registers_below $out]
      }
    } elseif { [$iterm isClocked] } {
      lappend found $iterm
    }
  }
  return $found
}

proc ::mean_of { iterms } {
  set total 0.0
  foreach iterm $iterms {
    set total [expr { $total + [::pin_arrival $iterm] }]
  }
  return [expr { $total / [llength $iterms] }]
}

set gates {}
set gated [dict create]
foreach inst [$block getInsts] {
  if { ![string match sg13g2_*lgcp* [[$inst getMaster] getName]] } {
    continue
  }
  set out [[$inst findITerm GCLK] getNet]
  if { $out eq "NULL" } {
    continue
  }
  set registers [::registers_below $out]
  foreach iterm $registers {
    dict set gated [string map {\\ ""} [[$iterm getInst] getName]] 1
  }
  if { [llength $registers] > 0 } {
    lappend gates [list $inst $registers]
  }
}

sta::find_timing
set free {}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  if { ![dict exists $gated [string map {\\ ""} [get_full_name [$pin instance]]]] } {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    lappend free [expr { [$path arrival] * 1e9 }]
  }
}
set free [lsort -real $free]
set median [lindex $free [expr { [llength $free] / 2 }]]
puts [format "cts: %d clock gates over %d registers; %d ungated clk_core registers, median %.3f ns (%.3f to %.3f)" \
  [llength $gates] [dict size $gated] [llength $free] $median [lindex $free 0] [lindex $free end]]

set moved 0
foreach gate $gates {
  lassign $gate inst registers
  set mean [::mean_of $registers]
  set late [expr { $mean - $median }]
  if { $late <= $late_limit } {
    continue
  }
  set clk [$inst findITerm CLK]
  set target [expr { [::pin_arrival $clk] - $late }]
  set best ""
  foreach candidate [::tree_nets [$clk getNet]] {
    lassign $candidate net arrival loads
    if { $loads >= 8 } {
      continue
    }
    set error [expr { abs($arrival - $target) }]
    if { $best eq "" || $error < [lindex $best 1] } {
      set best [list $net $error $arrival]
    }
  }
  if { $best eq "" || [lindex $best 0] eq [$clk getNet] } {
    puts [format "cts: gate %s registers %.3f ns (%d), %.3f late, no earlier tap with fanout to spare" \
      [$inst getName] $mean [llength $registers] $late]
    continue
  }
  set from [[$clk getNet] getName]
  $clk disconnect
  $clk connect [lindex $best 0]
  incr moved
  puts [format "cts: gate %s registers %.3f ns (%d), %.3f late, moved from %s to %s (%.3f ns for %.3f)" \
    [$inst getName] $mean [llength $registers] $late $from [[lindex $best 0] getName] [lindex $best 2] $target]
}
estimate_parasitics -placement
foreach gate $gates {
  lassign $gate inst registers
  lappend after [::mean_of $registers]
}
set after [lsort -real $after]
puts [format "cts: %d gates moved; gated register means now %.3f to %.3f ns" $moved [lindex $after 0] [lindex $after end]]
