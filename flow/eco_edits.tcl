# edits that the ECO makes by rule ahead of its repair (sourced by
# eco_timing.tcl); each says which sign-off miss it answers

# Egress outputs. Sign-off times them one corner at a time against the
# forwarded clocks, and the flow leaves them out of its repair (flow.sdc). The
# bits differed by the drive of their last stages: a weak flip-flop on a long
# Q net and a weak scan-out multiplexer on a long pad net slowed the slow
# corner most. Every egress output flip-flop is therefore sg13g2_sdfrbpq_2 and
# every multiplexer that drives an egress data pad sg13g2_mux2_2. On the
# route-02 layout and its sign-off parasitics, one corner loaded at a time,
# this moved the worst output setup at the slow corner from -0.262 to
# +0.180 ns and the worst output hold at the fast corner from +0.200 to
# +0.188 ns.
proc egress_drive { } {
  set resized 0
  foreach inst [get_cells {u_core.g_output*u_egress.data_q* u_core.g_output*u_egress.frame_q*}] {
    if { [get_property $inst ref_name] eq "sg13g2_sdfrbpq_1" } {
      replace_cell $inst sg13g2_sdfrbpq_2
      incr resized
    }
  }
  foreach pin [get_pins u_pad_eg*_data_*/c2p] {
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { [llength $drivers] != 1 } {
      error "eco: [get_full_name $pin] has [llength $drivers] drivers"
    }
    set inst [$drivers instance]
    if { [get_property $inst ref_name] eq "sg13g2_mux2_1" } {
      replace_cell $inst sg13g2_mux2_2
      incr resized
    }
  }
  puts "eco: $resized egress cells resized"
  if { $resized != 36 } {
    error "eco: expected 20 egress flip-flops and 16 data-pad multiplexers, resized $resized"
  }
}

# Egress delay lines. Each egress output passes two sg13g2_dlygate4sd3_1
# between its register and its pad, and a delay cell that drives a long wire
# is slow: on sign-01, 526 um and 103 fF behind the first cell of egress 3's
# frame line (1.15 ns, eg3_frame missed by 0.099 ns), and on sign-04, 630 um
# and 122 fF behind the second cell of eg3_data[3] (1.15 ns, +0.028 ns at the
# slow corner, under the plan's 0.1 ns). The cells move towards the pad,
# each over 100 um from its load going beside it, so that the strong
# sg13g2_sdfrbpq_2 register drives the long wire: first the pad's driver (the
# scan-out multiplexer, or the frame line's second stage) to the core's edge
# beside the pad, then a second stage beside its load (the multiplexer or the
# gate behind the line), then a first stage beside its second. On sign-01's
# tree-stage database the last rule alone took eg3_frame from -0.05 to
# +0.26 ns (placement estimates, slow corner).
proc egress_delay_placement { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set reach [ord::microns_to_dbu 100.0]
  set inset [ord::microns_to_dbu 5.0]
  set moved_driver 0
  set moved_second 0
  set moved_first 0

  # pad drivers
  foreach output {0 1 2 3} {
    foreach bit {data_0 data_1 data_2 data_3 frame} {
      set pad_pin [[$block findInst u_pad_eg${output}_$bit] findITerm c2p]
      set drivers {}
      foreach iterm [[$pad_pin getNet] getITerms] {
        if { [$iterm isOutputSignal] } {
          lappend drivers [$iterm getInst]
        }
      }
      if { [llength $drivers] != 1 } {
        error "eco: eg${output}_$bit pad has [llength $drivers] drivers, one expected"
      }
      set box [$pad_pin getBBox]
      set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset) }]
      set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset) }]
      set driver [lindex $drivers 0]
      lassign [$driver getLocation] x1 y1
      if { abs($x - $x1) + abs($y - $y1) > $reach } {
        $driver setLocation $x $y
        incr moved_driver
      }
    }
  }

  # delay stages
  foreach inst [$block getInsts] {
    if { ![regexp {^(u_core\.g_output\\\[\d\\\]\.u_egress\.(u_frame_delay|g_data_delay\\\[\d\\\]\.u_data_delay))\.g_stage\\\[0\\\]\.u_cell$} \
           [$inst getName] -> line] } {
      continue
    }
    set next [$block findInst "$line.g_stage\\\[1\\\].u_cell"]
    if { $next eq "NULL" } {
      error "eco: no second stage for $line"
    }
    set loads {}
    foreach iterm [[[$next findITerm X] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      error "eco: $line drives [llength $loads] loads, one expected"
    }
    set box [[lindex $loads 0] getBBox]
    set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset) }]
    set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset) }]
    lassign [$next getLocation] x1 y1
    if { abs($x - $x1) + abs($y - $y1) > $reach } {
      $next setLocation $x $y
      set x1 $x
      set y1 $y
      incr moved_second
    }
    lassign [$inst getLocation] x0 y0
    if { abs($x1 - $x0) + abs($y1 - $y0) > $reach } {
      $inst setLocation $x1 $y1
      incr moved_first
    }
  }
  puts "eco: egress delay lines, $moved_driver pad drivers moved beside their pad, $moved_second second stages beside their load, $moved_first first stages beside their second"
}

# Egress data lines with logic behind the delay line. On four of the sixteen
# data outputs (eg0_data[0], eg2_data[0] to [2] in sign-02) synthesis put a
# sg13g2_nor2b_1 after the delay line, and placement a sg13g2_buf_2 after
# that, ahead of the scan-out multiplexer, about 0.45 ns more than the other
# twelve; eg2_data[1] missed its window by 0.088 ns at the slow corner in
# sign-02, while its output hold at the fast corner stood at +0.397 ns. The
# second stage of such a line becomes sg13g2_dlygate4sd2_1. On sign-02's
# tree-stage database (placement estimates, runs/egress-01.rst) this took
# those four setups from -0.05..+0.10 to +0.25..+0.41 ns at the slow corner and
# their hold from +0.33..+0.41 to +0.21..+0.29 ns at the fast corner (the
# worst egress hold was the frames' +0.22 ns).
proc egress_gated_lines { } {
  set swapped 0
  foreach pin [get_pins u_pad_eg*_data_*/c2p] {
    if { ![regexp {u_pad_eg(\d)_data_(\d)} [get_full_name $pin] -> output bit] } {
      error "eco: unexpected pad pin [get_full_name $pin]"
    }
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { [llength $drivers] != 1 } {
      error "eco: [get_full_name $pin] has [llength $drivers] drivers"
    }
    set mux [get_full_name [[lindex $drivers 0] instance]]
    set a0 [get_pins -quiet $mux/A0]
    if { $a0 eq "" } {
      error "eco: the driver $mux of [get_full_name $pin] is no multiplexer"
    }
    set source [get_pins -of_objects [get_nets -of_objects $a0] -filter "direction == output"]
    if { [llength $source] != 1 } {
      error "eco: $mux/A0 has [llength $source] drivers"
    }
    if { [string match sg13g2_dlygate* [get_property [[lindex $source 0] instance] ref_name]] } {
      continue
    }
    set stage [get_cells -quiet "u_core.g_output\\\[$output\\\].u_egress.g_data_delay\\\[$bit\\\].u_data_delay.g_stage\\\[1\\\].u_cell"]
    if { $stage eq "" } {
      error "eco: no second delay stage for eg${output}_data\[$bit\]"
    }
    # the delay cells are dont_touch so that repair keeps them
    unset_dont_touch $stage
    replace_cell $stage sg13g2_dlygate4sd2_1
    set_dont_touch $stage
    puts "eco: eg${output}_data\[$bit\] passes [get_full_name [[lindex $source 0] instance]] after its delay line; second stage sg13g2_dlygate4sd2_1"
    incr swapped
  }
  puts "eco: $swapped egress delay lines with a shorter second stage"
}

# A chain of count sg13g2_dlygate4sd3_1 between a net and some of its loads
# (STA objects), placed at (x, y) in microns; the legalizer then finds each a
# site.
proc delay_chain { net loads count prefix x y } {
  for { set i 1 } { $i <= $count } { incr i } {
    # insert_buffer appends a number to the names that it is given
    set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net \
      -load_pins $loads -location [list $x $y] \
      -buffer_name ${prefix}_$i -net_name ${prefix}_net_$i]
    set loads [get_pins -of_objects $cell -filter "direction == input"]
    if { [llength $loads] != 1 } {
      error "eco: delay cell ${prefix}_$i was not inserted"
    }
  }
}

proc pin_center_um { pin } {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
            [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc input_loads { net } {
  return [get_pins -of_objects $net -filter "direction == input"]
}

# Test-mode inputs. The tester changes every input 0 to 10 ns after the
# clk_core edge at its pin (Test modes, Tester timing), and in test mode the
# clocks reach the flip-flops about 3 ns after that edge, so an input that
# goes straight to a flip-flop misses hold. Delay cells go on those inputs:
# - reset and credit pads, ahead of all their loads, which in the functional
#   modes are synchronizers timed only by a maximum delay (func.sdc); the
#   route-02 layout missed capture-mode removal and hold by up to
#   2.53 ns (rst_core_n), 2.46 ns (egI_credit), 1.65 ns (rst_spi_n) and
#   0.65 ns (rst_link_n) at the slow corner, and 1.22, 1.18, 0.78 and 0.48 ns
#   at the fast one, against about 0.6 and 0.25 ns a cell;
# - scan inputs, on the branch to the chain's first SCD pin only, which the
#   functional modes do not time (func_scan.sdc); route-02 missed shift-mode
#   hold there by up to 3.06 ns at the slow corner and 1.42 ns at the fast one.
# The chains of the pads sit beside the pad's load nearest the pad, those of
# the scan inputs beside their flip-flop.
proc test_input_delays { } {
  set cells 0
  foreach {port count} {
    rst_core_n 6 eg0_credit 6 eg1_credit 6 eg2_credit 6 eg3_credit 6 rst_spi_n 4 rst_link_n 3
  } {
    set p2c [get_pins u_pad_$port/p2c]
    if { [llength $p2c] != 1 } {
      error "eco: no pad u_pad_$port"
    }
    set net [get_nets -of_objects $p2c]
    lassign [pin_center_um $p2c] pad_x pad_y
    set loads [input_loads $net]
    if { [llength $loads] == 0 } {
      error "eco: no loads on the pad net of $port"
    }
    set best {}
    foreach pin $loads {
      lassign [pin_center_um $pin] x y
      set distance [expr { abs($x - $pad_x) + abs($y - $pad_y) }]
      if { $best eq {} || $distance < [lindex $best 0] } {
        set best [list $distance $x $y]
      }
    }
    delay_chain $net $loads $count eco_dly_$port [lindex $best 1] [lindex $best 2]
    incr cells $count
  }
  # each scan input reaches its SCD pin directly or through buffers and the
  # flow's hold cells
  set chains 0
  foreach p2c [get_pins u_pad_in*_data_*/p2c] {
    set tag [string map {u_pad_ {} /p2c {}} [get_full_name $p2c]]
    set nets [list [get_nets -of_objects $p2c]]
    set found {}
    while { [llength $nets] } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach pin [input_loads $net] {
        set inst [$pin instance]
        if { [get_property $pin lib_pin_name] eq "SCD" } {
          lappend found [list $net $pin]
        } elseif { [regexp {^sg13g2_(buf_|dlygate)} [get_property $inst ref_name]] } {
          lappend nets [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
        }
      }
    }
    if { [llength $found] != 1 } {
      error "eco: [get_full_name $p2c] reaches [llength $found] SCD pins"
    }
    lassign [lindex $found 0] net pin
    lassign [pin_center_um $pin] x y
    delay_chain $net $pin 7 eco_dly_scan_$tag $x $y
    incr cells 7
    incr chains
  }
  puts "eco: $cells delay cells on test-mode inputs, $chains chains on scan inputs"
  if { $chains != 16 } {
    error "eco: expected 16 scan inputs on inI_data, found $chains"
  }
}

# Clock pins. Sign-off holds the slew at every register clock pin to 150 ps
# at the typical corner. Route-02 missed it on ten registers, each hanging
# directly on a trunk net of the clock tree between its leaf buffers (up to
# 335 ps at the typical corner, 0.40 ns at the slow one, where the typical
# slew was 0.84 times the slow one). Every register clock pin whose slew at
# the slow corner exceeds 0.15 ns therefore gets an sg13g2_buf_4 of its own
# beside it; the repair that follows sees the later clock of each.
proc clock_pin_buffers { } {
  set buffered 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if { $slew eq "" || $slew <= 0.15 } {
      continue
    }
    if { [string match RM_IHPSG13_* [get_property [$pin instance] ref_name]] } {
      continue
    }
    # a forwarded clock's data registers stay on the leaf that drives its pad:
    # a buffer at their pins alone put egress 3's data 0.2 ns behind its
    # clock at the pins (signoff-05, eg3 output setup -0.252 ns)
    if { [string match clknet_egress_* [get_full_name [get_nets -of_objects $pin]]] } {
      continue
    }
    lassign [pin_center_um $pin] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
      -load_pins $pin -location [list $x $y] -buffer_name eco_clkpin -net_name eco_clkpin_net
    incr buffered
  }
  puts "eco: $buffered register clock pins buffered"
}

# late arrival of the rising clock edge at a clock pin, counted from the source
# edge that caused it (a falling one behind an inverted clock), in ns
proc clock_edge_arrival { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" || ![regexp {\S+ (\S+) ([v^]) \(clock} [$path tag] -> clock edge] } {
    return ""
  }
  set time [$path arrival]
  if { $edge eq "v" } {
    set time [expr { $time - [[sta::find_clock $clock] time fall] }]
  }
  return [expr { $time * 1e9 }]
}

# Registers on port paths in the mode whose SDC is loaded: those behind the data
# pins that input ports reach and those ahead of the output ports, with the
# late arrival of the clock at each (the set that sign-off holds to 1.2 ns of
# its mean in the test modes)
proc port_register_arrivals { } {
  sta::find_timing
  set clock_pins {}
  set ::sta_recovery_removal_checks_enabled 1
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  # each search's path ends are read before the next search, which frees them
  foreach {from_to key count} {-from endpoint 1 -to startpoint 10000} {
    set ports [expr { $from_to eq "-from" ? [all_inputs] : [all_outputs] }]
    set options [expr { $count > 1 ? {-unique_paths_to_endpoint} : {} }]
    foreach path_end [find_timing_paths $from_to $ports -path_delay max -group_path_count 1000000 \
                        -endpoint_path_count $count {*}$options -slack_max 1e30] {
      set inst [get_cells -quiet -of_objects [get_property $path_end $key]]
      if { [llength $inst] == 1 && [dict exists $registers [get_full_name $inst]] } {
        foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock"] {
          lappend clock_pins $clock_pin
        }
      }
    }
  }
  set arrivals [dict create]
  foreach pin $clock_pins {
    set time [clock_edge_arrival $pin]
    if { $time ne "" } {
      dict set arrivals [get_full_name $pin] $time
    }
  }
  if { [dict size $arrivals] == 0 } {
    error "eco: no clocked register on a port path"
  }
  return $arrivals
}

# Link-reset synchronizer. Its two registers are port registers in capture
# mode (rst_link_n reaches their reset), and where the tree builder hangs
# them decides their clock: in route-03 near the root of the clk_link tree,
# 1.68 ns after the pad against a mean of 3.10 ns, and in sign-10 on a leaf
# at 3.586 ns, where five fixed sg13g2_buf_2 then made them the latest port
# registers, 1.84 ns after the mean (runs/sign-10.rst). Buffers go in ahead
# of their clock pins one at a time, in capture mode on placement estimates,
# while the later of the two stays more than half the last buffer's delay
# before the mean of the port registers, and none goes in when it is not
# before it. In the functional modes the synchronizer's output only has to
# meet recovery at the next clk_link edge, which the repair that follows sees.
# Needs the capture SDC loaded and the clocks propagated.
proc link_reset_clock_delay { } {
  set pins [get_pins {u_core.u_clock_reset.u_link_reset.stage1*/CLK u_core.u_clock_reset.u_link_reset.stage2*/CLK}]
  if { [llength $pins] != 2 } {
    error "eco: expected the two link-reset synchronizer clock pins, found [llength $pins]"
  }
  lassign [pin_center_um [lindex $pins 0]] x y
  set loads $pins
  set step 0.09
  for { set count 0 } { $count <= 8 } { incr count } {
    estimate_parasitics -placement
    set arrivals [port_register_arrivals]
    set mean [expr { [tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals] }]
    set late 0.0
    foreach pin $pins {
      set name [get_full_name $pin]
      if { ![dict exists $arrivals $name] } {
        error "eco: $name is not a port register in capture mode"
      }
      set late [expr { max($late, [dict get $arrivals $name]) }]
    }
    if { $count > 0 } {
      set step [expr { $late - $last }]
    }
    puts [format "eco: link-reset synchronizer clock at %.3f ns behind %d buffers, port-register mean %.3f ns" \
      $late $count $mean]
    if { $mean - $late <= $step / 2 || $count == 8 } {
      break
    }
    set last $late
    set cell [insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects [lindex $loads 0]] \
      -load_pins $loads -location [list $x $y] -buffer_name eco_link_reset_clk -net_name eco_link_reset_clk_net]
    set loads [get_pins -of_objects $cell -filter "direction == input"]
  }
  puts "eco: $count clock buffers ahead of the link-reset synchronizer"
}

# Design-rule misses on the extraction of a route. The repair of the third
# session, run on extracted parasitics, left them (route-05: 25 slew misses
# up to 3.006 ns against 2.507 behind sg13g2_a22oi_1 drivers of crossbar
# outputs into the first-in first-out entries, RSZ-0075 "makeBufferedNet
# failed" for those drivers, and two capacitance misses, 337.2 fF on an
# assigner register and 317.1 fF on a hold buffer): it buffers by its own
# estimates, and these nets are routed at about twice their bounding box.
# The driver of each pin over its slew or capacitance limit at the slow
# corner gets an sg13g2_buf_8 beside it that takes all the net's loads, so
# that the driver sees only the stub. Pad drivers are left alone: the
# board-facing pad pins are judged by their delay tables, not these limits.
# Signal nets near their limit are taken too, at the 20% margin that the
# round's repair_design works to: each full route moves these nets, and in
# sign-04 the crossbar output into output 3's entry[17] went from 2.155 ns on
# round 1's route to 2.71 ns on round 2's (limit 2.507), after repair_design
# had left it. A net within the margin whose driver is already an
# sg13g2_buf_8 is left to repair_design.
proc limit_buffers { } {
  # the count stands in the report's body as written: the body is run
  # outside this procedure's variables
  set max_count 20000
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_count 20000 -format end
  }
  if { ![regexp {(^|\n)max slew\n} $text] || ![regexp {\nmax capacitance\n} $text] } {
    error "eco: no slew or capacitance section in the limit report"
  }
  set nets [dict create]
  set listed 0
  set last_ratio 0
  foreach line [split $text "\n"] {
    if { [regexp {^max (slew|capacitance)} $line] } {
      if { $listed >= $max_count && $last_ratio > 0.8 } {
        error "eco: the $max_count pins listed nearest their limit all lie within 20% of it"
      }
      set listed 0
      continue
    }
    if { ![regexp {^(\S+/\S+)\s+(\S+)\s+(\S+)\s+\S+ \((VIOLATED|MET)\)} $line -> name limit value state] } {
      continue
    }
    if { ![string is double -strict $limit] || ![string is double -strict $value] || $limit <= 0 } {
      error "eco: cannot read the limit line: $line"
    }
    incr listed
    set last_ratio [expr { $value / $limit }]
    if { $state ne "VIOLATED" && $last_ratio <= 0.8 } {
      continue
    }
    # escaped for a register named with brackets, as given for a bus bit
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if { [llength $pin] != 1 } {
      set pin [get_pins -quiet $name]
    }
    if { [llength $pin] != 1 } {
      error "eco: cannot find the violating pin $name"
    }
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $drivers] != 1 } {
      continue
    }
    set ref [get_property [$drivers instance] ref_name]
    if { [string match sg13g2_IOPad* $ref] } {
      continue
    }
    if { $state ne "VIOLATED" && ([[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"
                                   || $ref eq "sg13g2_buf_8") } {
      continue
    }
    if { $state ne "VIOLATED" && ![dict exists $nets [get_full_name $net]] } {
      puts [format "eco: near its limit: %s %s of %s" $name $value $limit]
    }
    dict set nets [get_full_name $net] $drivers
  }
  if { $listed >= $max_count && $last_ratio > 0.8 } {
    error "eco: the $max_count pins listed nearest their limit all lie within 20% of it"
  }
  # SRAM inputs near their limit. The kit's SRAM liberty limits the data and
  # address inputs to 0.5952 ns; the slot table's data inputs sit near it,
  # and in sign-03 each round buffered the one input over the limit and the
  # next route pushed another over (A_DIN[1] 0.62 ns in round 2, A_DIN[0]
  # 0.63 ns in round 3, which was under the limit in round 2). Every SRAM
  # input over 0.5 ns, 16% under that limit, is therefore buffered in the
  # same round, unless its driver is already an sg13g2_buf_8. This alone
  # does not make the rounds converge: a guide round with it on sign-03's
  # route still left A_DIN[2] at 0.80 ns, under 0.5 ns before that route
  # (runs/sign-03.rst).
  set near 0
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
                 -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if { $slew eq "" } {
      error "eco: no slew at [get_full_name $pin]"
    }
    if { $slew <= 0.5 } {
      continue
    }
    set net [get_nets -of_objects $pin]
    # the SRAM clocks keep the tree's lead
    if { [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" || [string match */A_CLK [get_full_name $pin]] } {
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $drivers] != 1 } {
      continue
    }
    set ref [get_property [$drivers instance] ref_name]
    if { $ref eq "sg13g2_buf_8" || [string match sg13g2_IOPad* $ref] } {
      continue
    }
    if { ![dict exists $nets [get_full_name $net]] } {
      puts [format "eco: SRAM input near its slew limit: %s %.3f ns" [get_full_name $pin] $slew]
      dict set nets [get_full_name $net] $drivers
      incr near
    }
  }
  puts "eco: $near SRAM inputs over 0.5 ns taken with them"
  set buffered 0
  foreach name [dict keys $nets] {
    set driver [dict get $nets $name]
    # an SRAM output gets its buffer at the pin, on the macro's edge, whence
    # the legalizer takes it to the nearest row; a cell's at the cell (sign-00
    # ended with three A_DOUT pins over their 60 fF limit after two rounds)
    if { [string match RM_IHPSG13_* [get_property [$driver instance] ref_name]] } {
      set box [[sta::sta_to_db_pin $driver] getBBox]
      set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
      set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    } else {
      lassign [pin_center_um $driver] x y
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [string map {[ \\[ ] \\]} $name]] \
      -location [list $x $y] -buffer_name eco_limit -net_name eco_limit_net
    puts "eco: limit buffer after [get_full_name $driver] ([get_property [$driver instance] ref_name])"
    incr buffered
  }
  puts "eco: $buffered nets over their slew or capacitance limit buffered"
}

# SRAM inputs behind long or slow nets. The kit's SRAM liberty limits the
# data, address and control inputs to 0.5952 ns of slew. On sign-03's first
# route these nets came out at up to 2.8 times their slew on placement
# estimates (slot table A_DIN[3] 0.250 ns estimated, 0.704 ns extracted; its
# A_BIST_EN 0.493 and 0.959 ns), so the ECO found one or two over the limit
# after every route and each round's route pushed another over
# (runs/sign-03.rst). Before the first route, each SRAM input that is not
# a clock, whose driver is not already an sg13g2_buf_8 or sg13g2_buf_16 and
# that either sits more than 250 um from its driver or has more than
# 0.35 ns of slew on placement estimates gets an sg13g2_buf_4 at the pin,
# driving that pin alone; the long net then ends at a cell input, whose
# limit is 2.5 ns. Run in cts_test.tcl on sign-03's 4_cts_tree.odb, this
# took 387 inputs, among them all twelve that sign-03's first route put over
# 0.5 ns; after detailed placement each new buffer sat within 50 um of its
# pin and gave it 0.06 to 0.08 ns on placement estimates (not routed).
proc sram_input_buffers { } {
  estimate_parasitics -placement
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
                 -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if { [llength $net] != 1 } {
      continue
    }
    if { [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL" || [string match */A_CLK [get_full_name $pin]] } {
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $drivers] != 1 } {
      continue
    }
    set ref [get_property [$drivers instance] ref_name]
    if { [lsearch -exact {sg13g2_buf_8 sg13g2_buf_16} $ref] >= 0 || [string match sg13g2_tie* $ref] \
           || [string match sg13g2_IOPad* $ref] } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew eq "" } {
      error "eco: no slew at [get_full_name $pin]"
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lassign [[sta::sta_to_db_pin $drivers] getAvgXY] ok dx dy
    if { !$ok } {
      error "eco: no location for [get_full_name $drivers]"
    }
    set distance [ord::dbu_to_microns [expr { abs([$box xMin] - $dx) + abs([$box yMin] - $dy) }]]
    if { $distance > 250 || $slew > 0.35 } {
      lappend pins [list $pin [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  foreach item $pins {
    lassign $item pin x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_sram_in -net_name eco_sram_in_net
  }
  puts "eco: [llength $pins] SRAM inputs buffered at the pin"
}

# spi_miso. The master samples it 40 ns after the falling edge on which the
# miso register launches it (Interface specification, SPI), and through the
# 30 mA pad into 10 pF route-05 missed that by 0.049 ns at the slow corner,
# with 2.20 ns of clock insertion at the register, 0.57 ns of it in the
# spi_sclk register tree. The inverter in front of the register's clock pin
# moves from its leaf of that tree to the output of the spi clock
# multiplexer, ahead of the tree; the hold repair that follows sees the
# earlier clock in the test modes.
proc spi_miso_clock_tap { } {
  set clock_pin [get_pins u_core.u_spi_slave.miso*/CLK]
  if { [llength $clock_pin] != 1 } {
    error "eco: expected one miso register clock pin, found [llength $clock_pin]"
  }
  set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  set inverter [$driver instance]
  if { ![string match sg13g2_inv_* [get_property $inverter ref_name]] } {
    error "eco: the miso register's clock comes from [get_full_name $inverter], not an inverter"
  }
  if { [llength [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]] != 1 } {
    error "eco: the miso clock inverter drives more than the miso register"
  }
  set mux_out [get_pins u_core.u_clock_reset.u_spi_clock_mux.u_cell/X]
  if { [llength $mux_out] != 1 } {
    error "eco: no spi clock multiplexer output"
  }
  set root [sta::sta_to_db_net [get_nets -of_objects $mux_out]]
  set input [sta::sta_to_db_pin [get_pins -of_objects $inverter -filter "direction == input"]]
  $input disconnect
  $input connect $root
  puts "eco: miso clock inverter [get_full_name $inverter] moved to [$root getName]"
}

# Hold recovery. The tree stage, the test-mode session and the ECO repair hold
# on estimates and with margins, and on the routed layout many of their cells
# are no longer needed: on sign-05's final layout, 1,069 of its 3,363 hold
# cells had hold slack to spare over their own delay, and over the repairs'
# margins, in the functional and test modes at both corners
# (runs/hold-recovery.rst). hold_recovery.py chooses them from the extraction
# of the route (hold_slack.tcl); each goes, its loads joining its driver's
# net, ahead of the round's repair, which puts back what the new wires need.
proc remove_hold_cells { file } {
  set block [ord::get_db_block]
  set in [open $file]
  set names [split [string trim [read $in]] "\n"]
  close $in
  set removed 0
  foreach name $names {
    if { $name eq "" } {
      continue
    }
    set inst [$block findInst $name]
    if { $inst eq "NULL" || ![string match hold* $name] } {
      error "eco: hold cell $name is not in the database"
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if { $input eq "NULL" || $output eq "NULL" } {
      error "eco: hold cell $name is not connected"
    }
    # the driver's routed wire still ends on the removed cell's pin, and the
    # next session's extraction then stopped in write_spef (a segmentation
    # fault in writeITermNode); the joined net is routed again in this round
    # and counts as unrouted until then, as the round's new nets do
    $input destroyParasitics
    if { [$input getWire] ne "NULL" } {
      odb::dbWire_destroy [$input getWire]
    }
    foreach iterm [$output getITerms] {
      if { [$iterm getInst] ne $inst } {
        $iterm disconnect
        $iterm connect $input
      }
    }
    foreach bterm [$output getBTerms] {
      $bterm disconnect
      $bterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  puts "eco: $removed hold cells removed by the hold recovery"
}
