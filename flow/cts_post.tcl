set block [ord::get_db_block]

# the tree exists, so the SDC is read again with port budgets against it
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [file normalize [info script]]] clock_edits.tcl]

# tree nets from a leaf up to the clock multiplexer, each with the arrival at its driver
# and its load count; only nets above the last clock gate can feed an ungated sram clock.
# A clock pad's own net is never a tap: with four test-clock buffers on it, the clk_core
# pad drove 0.46 pF at 1.27 ns of slew on global-route estimates (runs/cts-05.rst).
proc ::tree_nets { net } {
  set chain {}
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_*lgcp* $master] } {
      set chain {}
      set net [[$inst findITerm CLK] getNet]
    } elseif { [string match sg13g2_buf_* $master] } {
      lappend chain [list $net [::pin_arrival $driver] [expr { [llength [$net getITerms]] - 1 }]]
      set net [[$inst findITerm A] getNet]
    } elseif { [string match sg13g2_IOPad* $master] } {
      break
    } else {
      lappend chain [list $net [::pin_arrival $driver] [expr { [llength [$net getITerms]] - 1 }]]
      break
    }
  }
  return $chain
}

::split_tree_fanout $block 8

# each forwarded clock leaves from the leaf that clocks its data registers: the data and
# strobe registers and the clock pad get a leaf buffer of their own, fed from the net that
# clocked data_q[0], so a full leaf never has to take the pad. The leaf buffer is an
# sg13g2_buf_16: with an sg13g2_buf_8, egress 3's registers, 585 um from their pad, saw
# 0.14 ns of slew at the slow corner on placement estimates, and the clock-pin buffers
# of the test session, which then went on them, put the data behind its clock
foreach output $::forwarded_clock_pads {
  set prefix "u_core.g_output\\\[$output\\\].u_egress."
  set registers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [string first ${prefix}data_q $name] == 0 || [string first ${prefix}frame_q $name] == 0 } {
      lappend registers $inst
    }
  }
  set feed [[::clock_pin [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] 0]] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_egress_$output]
  set leaf [odb::dbNet_create $block clknet_egress_$output]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $leaf
  set x 0
  set y 0
  foreach inst $registers {
    [::clock_pin $inst] connect $leaf
    lassign [$inst getLocation] rx ry
    set x [expr { $x + $rx / [llength $registers] }]
    set y [expr { $y + $ry / [llength $registers] }]
  }
  [[$block findInst u_pad_eg${output}_clk] findITerm c2p] connect $leaf
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  puts "cts: eg${output}_clk and [llength $registers] data registers on clknet_egress_$output, from [$feed getName]"
}
estimate_parasitics -placement
::balance_egress_leaves $block $::forwarded_clock_pads 8 placement 2

# In test mode every domain runs from clk_core through its clock multiplexer,
# and the tree builder hangs the multiplexer's clk_core input on a leaf, so each
# domain's own tree came on top of the whole clk_core tree (2.2 ns of port skew
# in shift). Each test input gets a buffer of its own, fed from a clk_core tree
# net. Sign-off holds every register on a port path within 1.2 ns of the mean
# in the test modes, so the tap is the one that puts the domain's registers,
# earliest to latest, nearest around the mean of the clk_core registers.
# The taps were once only the nets on the way up from the multiplexer's leaf,
# and the test clock aimed the domain's mean at the clk_core mean: in sign-10
# that left clk_link, whose tree spans about 1 ns, 0.56 ns later in capture
# than in its functional mode, and its latest registers 1.2 to 1.35 ns after
# the mean (runs/sign-10.rst). Any buffer-driven net of the clk_core tree above
# its clock gates, with fewer than 8 loads, is now a tap.
proc ::arrival_range { clock } {
  sta::find_timing
  set values {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    # a register that another clock reaches (the miso register behind the
    # inverted spi_sclk) is left out, and one on the falling edge counts from
    # that edge
    if { ![regexp {\S+ (\S+) ([v^]) \(clock} [$path tag] -> source edge] || $source ne $clock } {
      continue
    }
    set time [$path arrival]
    if { $edge eq "v" } {
      set time [expr { $time - [[sta::find_clock $clock] time fall] }]
    }
    lappend values [expr { $time * 1e9 }]
  }
  set values [lsort -real $values]
  return [list [lindex $values 0] [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] [lindex $values end]]
}

# buffer-driven clk_core tree nets whose way up to the clk_core pad passes no
# clock gate or multiplexer (the repair's buffers on the trunk included), with
# the arrival at their driver's output
proc ::core_tree_taps { block } {
  set taps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [string match clkbuf_test_* $name] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if { $net eq "NULL" } {
      continue
    }
    set up [[$inst findITerm A] getNet]
    set ok 0
    while { $up ne "NULL" } {
      set driver [$up getFirstOutput]
      if { $driver eq "NULL" } {
        break
      }
      set above [$driver getInst]
      set master [[$above getMaster] getName]
      if { [string match sg13g2_IOPad* $master] } {
        set ok [string match *clk_core* [$above getName]]
        break
      }
      if { ![string match sg13g2_buf_* $master] } {
        break
      }
      set up [[$above findITerm A] getNet]
    }
    set loads [expr { [llength [$net getITerms]] - 1 }]
    if { $ok && $loads < 8 } {
      lappend taps [list $net [::pin_arrival $output]]
    }
  }
  return $taps
}

# The test input's chain: one sg13g2_buf_16 on a tree net, halfway between its
# driver and the multiplexer; or, from the clk_core pad's own net, a buffer
# beside the pad and repeaters every 600 um on the way to the multiplexer. The
# pad chain skips the trunk: on the first tree of sign-11 the link clock
# multiplexer lay 1.3 mm from the pad and 0.55 mm from the trunk, and its
# test input came 0.84 ns after the pad's output through the trunk's first
# two buffers (placement estimates, slow corner). Returns the test pin's
# arrival; the chain stays until the next call.
proc ::build_test_chain { block name tap test_pin pad_net } {
  set old_cells {}
  foreach inst [$block getInsts] {
    if { [string match clkbuf_test_${name}* [$inst getName]] } {
      lappend old_cells $inst
    }
  }
  set old_nets {}
  foreach net [$block getNets] {
    if { [string match clknet_test_${name}_* [$net getName]] } {
      lappend old_nets $net
    }
  }
  foreach inst $old_cells {
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }
  set branch [$test_pin getNet]
  if { $branch eq "NULL" } {
    set branch [$block findNet clknet_test_$name]
    if { $branch eq "NULL" } {
      set branch [odb::dbNet_create $block clknet_test_$name]
      $branch setSigType CLOCK
    }
    $test_pin connect $branch
  }
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  lassign [$test_pin getAvgXY] ok mux_x mux_y
  if { $tap eq $pad_net } {
    set core [$block getCoreArea]
    set inset [ord::microns_to_dbu 20.0]
    lassign [[$pad_net getFirstOutput] getAvgXY] ok pad_x pad_y
    set x0 [expr { min(max($pad_x, [$core xMin] + $inset), [$core xMax] - $inset) }]
    set y0 [expr { min(max($pad_y, [$core yMin] + $inset), [$core yMax] - $inset) }]
    set length [expr { abs($mux_x - $x0) + abs($mux_y - $y0) }]
    set stages [expr { 1 + int($length / [ord::microns_to_dbu 600.0]) }]
  } else {
    lassign [[$tap getFirstOutput] getAvgXY] ok tap_x tap_y
    set x0 [expr { ($tap_x + $mux_x) / 2 }]
    set y0 [expr { ($tap_y + $mux_y) / 2 }]
    set stages 1
  }
  set input $tap
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set suffix [expr { $stage == 0 ? "" : "_$stage" }]
    set buffer [odb::dbInst_create $block $master clkbuf_test_${name}$suffix]
    [$buffer findITerm A] connect $input
    if { $stage == $stages - 1 } {
      set output $branch
    } else {
      set output [odb::dbNet_create $block clknet_test_${name}_$stage]
      $output setSigType CLOCK
    }
    [$buffer findITerm X] connect $output
    set x [expr { int($x0 + ($mux_x - $x0) * $stage / double($stages)) }]
    set y [expr { int($y0 + ($mux_y - $y0) * $stage / double($stages)) }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input $output
  }
  estimate_parasitics -placement
  return [::pin_arrival $test_pin]
}

# the tap for one clock multiplexer: the domain's earliest and latest registers
# nearest around the clk_core mean
proc ::choose_test_tap { block inst core_taps core_mean } {
  set name [$inst getName]
  regexp {u_clock_reset\.(u_link|u_spi|g_in_clock\\?\[(\d)\\?\]\.u_in)_clock_mux\.u_cell$} $name -> unit index
  set clock [expr { $unit eq "u_link" ? "clk_link" : $unit eq "u_spi" ? "spi_sclk" : "in${index}_clk" }]
  set test_pin [$inst findITerm A1]
  set mux_delay [expr { [::pin_arrival [$inst findITerm X]] - [::pin_arrival [$inst findITerm A0]] }]
  lassign [::arrival_range $clock] domain_min domain_mean domain_max
  set mux_out [::pin_arrival [$inst findITerm X]]
  # the domain's registers below the multiplexer's output, earliest and latest
  set below_min [expr { $domain_min - $mux_out }]
  set below_max [expr { $domain_max - $mux_out }]
  set suffix [string map {. _ [ _ ] _ \\ {}} $name]
  set pad_net [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]
  if { [$test_pin getNet] ne "NULL" } {
    $test_pin disconnect
  }

  # the test pin's delay behind its tap, read on the earliest tap, ranks the
  # tree's taps; the eight that it puts nearest and the pad chain are tried
  set first [lindex [lsort -real -index 1 $core_taps] 0]
  set behind [expr { [::build_test_chain $block $suffix [lindex $first 0] $test_pin $pad_net] - [lindex $first 1] }]
  set ranked {}
  foreach candidate $core_taps {
    lassign $candidate tap arrival
    set at [expr { $arrival + $behind + $mux_delay }]
    set worst [expr { max(abs($at + $below_min - $core_mean), abs($at + $below_max - $core_mean)) }]
    lappend ranked [list $tap $worst]
  }
  set best ""
  foreach tap [concat [list $pad_net] [lmap candidate [lrange [lsort -real -index 1 $ranked] 0 7] { lindex $candidate 0 }]] {
    set at [expr { [::build_test_chain $block $suffix $tap $test_pin $pad_net] + $mux_delay }]
    set worst [expr { max(abs($at + $below_min - $core_mean), abs($at + $below_max - $core_mean)) }]
    puts [format "cts: %s from %s: domain registers %.3f to %.3f ns, %.3f ns from the clk_core mean at most" \
      $clock [$tap getName] [expr { $at + $below_min }] [expr { $at + $below_max }] $worst]
    if { $best eq "" || $worst < [lindex $best 1] } {
      set best [list $tap $worst $at]
    }
  }
  lassign $best tap worst at
  ::build_test_chain $block $suffix $tap $test_pin $pad_net
  puts [format "cts: %s test clock at %.3f ns from %s, domain registers %.3f to %.3f ns in test mode (functional mean %.3f from its pad), at most %.3f ns from the clk_core mean %.3f" \
    $name [::pin_arrival $test_pin] [$tap getName] [expr { $at + $below_min }] [expr { $at + $below_max }] \
    $domain_mean $worst $core_mean]
}

# Each clock multiplexer drives its tree's first buffers through a
# sg13g2_buf_16 beside it. On sign-11's first route the link clock
# multiplexer, a sg13g2_mux2_2, drove its tree's two first buffers 0.65 and
# 0.40 mm away at 0.53 ns of slew and took 0.57 ns from its test input to
# its output (extracted, slow corner), against 0.18 ns on the tree stage's
# placement estimates; the spi and input multiplexers took 0.28 to 0.35 ns.
# The buffer takes the multiplexer's output net and its loads, so every
# register of the domain moves by the same amount.
proc ::mux_output_buffers { block } {
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![regexp {u_clock_reset\.(u_link|u_spi|g_in_clock\\?\[\d\\?\]\.u_in)_clock_mux\.u_cell$} $name] } {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if { $net eq "NULL" } {
      error "cts: $name drives no net"
    }
    set suffix [string map {. _ [ _ ] _ \\ {}} $name]
    set buffer [odb::dbInst_create $block $master clkbuf_mux_$suffix]
    set stub [odb::dbNet_create $block clknet_mux_$suffix]
    $stub setSigType CLOCK
    $output disconnect
    $output connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm X] connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  if { $count != 6 } {
    error "cts: $count clock multiplexers buffered, 6 expected"
  }
  estimate_parasitics -placement
  puts "cts: a sg13g2_buf_16 behind each of the $count clock multiplexers"
}
::mux_output_buffers $block

lassign [::arrival_range clk_core] core_min core_mean core_max
set core_taps [::core_tree_taps $block]
puts [format "cts: clk_core registers %.3f to %.3f ns, mean %.3f; %d clk_core tree nets to tap" \
  $core_min $core_max $core_mean [llength $core_taps]]
if { [llength $core_taps] == 0 } {
  error "cts: no clk_core tree net to tap for the test clocks"
}
set muxes {}
foreach inst [$block getInsts] {
  if { [regexp {u_clock_reset\.(u_link|u_spi|g_in_clock\\?\[\d\\?\]\.u_in)_clock_mux\.u_cell$} [$inst getName]] } {
    lappend muxes $inst
  }
}
if { [llength $muxes] != 6 } {
  error "cts: [llength $muxes] test clock multiplexers found, 6 expected"
}
foreach inst $muxes {
  ::choose_test_tap $block $inst $core_taps $core_mean
}

# sram clock pins on an early branch: each output's banks and the slot table get a
# buffer, fed from the tree net whose arrival is closest to the mean arrival at their
# read registers less the lead.
# A tap high in the tree loads the trunk above the read registers too: on the tree of
# cts-05, output 0 bank 0's read registers ended the stage 0.33 ns later than when its
# tap on the register root was chosen. Each try therefore times the read registers
# again, and a second pass chooses each tap again with every other branch in place.
proc ::mean_of { clocks } {
  set total 0.0
  foreach clock $clocks {
    set total [expr { $total + [::pin_arrival $clock] }]
  }
  return [expr { $total / [llength $clocks] }]
}

set buffer_master sg13g2_buf_8
set branch_delay 0.15
set lead $::env(SRAM_CLOCK_LEAD_NS)
set macros [dict create]
foreach pin $::sram_clock_pins {
  dict lappend macros [lindex $pin 0] [lindex $pin 1]
}
# the two banks of an output share one branch, so that the four outputs' branches
# fit on the trunk net that suits them: with a branch a macro, six of the nine
# took clknet_1_1_0 to its fanout limit and output 3's banks were left 0.45 ns
# ahead of their read registers
set groups [dict create]
dict for {name pins} $macros {
  if { [regexp {g_output\\?\[(\d)\\?\]\.u_output\.u_bank_\d} $name -> output] } {
    dict lappend groups output$output $name
  } else {
    dict lappend groups $name $name
  }
}
set branches [dict create]
dict for {group names} $groups {
  set clocks {}
  set leaves [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set clock [::clock_pin [$load getInst]]
        if { $clock eq "" || [$load isOutputSignal] } {
          continue
        }
        lappend clocks $clock
        dict incr leaves [[$clock getNet] getName]
      }
    }
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]

  # built in odb, since insert_buffer stops here with EST-0104
  set first [$block findInst [lindex $names 0]]
  set suffix [string map {. _ [ _ ] _ \\ {}} [lindex $names 0]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] clkbuf_sram_$suffix]
  set branch [odb::dbNet_create $block clknet_sram_$suffix]
  $branch setSigType CLOCK
  [$buffer findITerm X] connect $branch
  set x 0
  set y 0
  foreach name $names {
    set inst [$block findInst $name]
    foreach pin [dict get $macros $name] {
      [$inst findITerm $pin] connect $branch
    }
    lassign [[$inst findITerm A_CLK] getAvgXY] ok pin_x pin_y
    set x [expr { $x + $pin_x / [llength $names] }]
    set y [expr { $y + $pin_y / [llength $names] }]
  }
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  dict set branches $group [list $first $buffer $clocks $leaf]
}

foreach pass {1 2} {
  dict for {name branch} $branches {
    lassign $branch inst buffer clocks leaf
    set input [$buffer findITerm A]
    set current [$input getNet]
    if { $current ne "NULL" } {
      $input disconnect
      estimate_parasitics -placement
    }
    set target [expr { [::mean_of $clocks] - $lead - $branch_delay }]
    set candidates {}
    foreach candidate [::tree_nets [$block findNet $leaf]] {
      lassign $candidate net arrival loads
      if { $loads < 8 || $net eq $current } {
        lappend candidates [list $net [expr { abs($arrival - $target) }]]
      }
    }

    # the three nearest taps are tried, since the branch's own delay depends on its wire
    set best ""
    foreach candidate [lrange [lsort -real -index 1 $candidates] 0 2] {
      set tap [lindex $candidate 0]
      catch { $input disconnect }
      $input connect $tap
      estimate_parasitics -placement
      set error [expr { abs([::mean_of $clocks] - [::pin_arrival [$inst findITerm A_CLK]] - $lead) }]
      if { $best eq "" || $error < [lindex $best 1] } {
        set best [list $tap $error]
      }
    }
    set tap [lindex $best 0]
    $input disconnect
    $input connect $tap
    estimate_parasitics -placement
    set arrival [::pin_arrival [$inst findITerm A_CLK]]
    set mean [::mean_of $clocks]
    puts [format "cts: pass %d, %s clock %.3f ns, read registers %.3f ns (%d), lead %.3f ns, tap %s of %s" \
      $pass [$inst getName] $arrival $mean [llength $clocks] [expr { $mean - $arrival }] [$tap getName] $leaf]
  }
}

# repair at both corners; flow.sdc leaves the egress ports out, since a
# forwarded clock's latency mixes the corners in this session
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
global_connect
