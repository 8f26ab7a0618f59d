# runs in openroad with IR_ODB, IR_SDC, IR_WORK, IR_VCD and optional IR_SPEF set;
# any error ends the run through ir_workload.sh with a FAIL line
set scale 1.25
set supply_v 1.20

# typical corner, as sign-off's power
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach lib [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib] {
  read_liberty $lib
}
read_db $env(IR_ODB)
read_sdc $env(IR_SDC)
if { [info exists env(IR_SPEF)] && $env(IR_SPEF) ne "" } {
  read_spef $env(IR_SPEF)
  set parasitics "extracted"
} else {
  source $env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# activity of the workload window
# pins that the vcd does not name take the timer's propagated activity, so
# nearly all of them must be annotated
set min_annotated 0.95
sta::redirect_string_begin
read_vcd -scope TOP/daphnite_tb/dut $env(IR_VCD)
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if { ![regexp {Annotated (\d+) pin activities} $annotation -> annotated]
     || ![regexp -line {^unannotated +(\d+)} $annotation -> unannotated] } {
  error "no annotation report for $env(IR_VCD)"
}
if { $annotated == 0 || $annotated < $min_annotated * ($annotated + $unannotated) } {
  error "$annotated pins annotated from $env(IR_VCD), $unannotated not"
}

# the window must see every link busy
foreach port {in0_frame in1_frame in2_frame in3_frame eg0_frame eg1_frame eg2_frame eg3_frame} {
  lassign [get_property [get_ports $port] activity] density duty origin
  puts [format "ir-workload: %s duty %.3f (%s)" $port $duty $origin]
  if { $origin ne "vcd" || $duty < 0.9 } {
    error "$port is not busy through the window (duty $duty, $origin)"
  }
}
report_power
foreach clock [all_clocks] {
  if { !([get_property $clock period] > 0) } {
    error "clock [get_name $clock] has no period"
  }
}

proc finite { value } {
  expr { [string is double -strict $value] && ![string match -nocase "*n*" $value] }
}

# power of every instance
# i/o cells stay off the core grid: they take vdd from the pad ring's own rail,
# which meets the supply pads by abutment, and nearly all of their power is on
# iovdd (output drivers and the 3.3 V board load)
set block [ord::get_db_block]
set core_power 0.0
set pad_power 0.0
set instances {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if { [get_property $inst liberty_cell] eq "" } {
    set db_master [[sta::sta_to_db_inst $inst] getMaster]
    if { [$db_master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST PAD_SPACER} } {
      error "$name ($master) has no Liberty model"
    }
    continue
  }
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage power
  foreach group {internal switching leakage power} {
    if { ![finite [set $group]] } {
      error "$group power of $name ($master) is [set $group]"
    }
  }
  set db_inst [sta::sta_to_db_inst $inst]
  if { [[$db_inst getMaster] isPad] } {
    set pad_power [expr { $pad_power + $power }]
    lappend instances $db_inst $power 0.0
  } else {
    set core_power [expr { $core_power + $power }]
    lappend instances $db_inst $power [expr { $scale * $power }]
  }
}
puts [format "ir-workload: %.2f mW at %.2f times (%.2f mW core, %.2f mW of I/O cells left off the grid), workload activity of %s, %s parasitics" \
  [expr { 1e3 * $scale * $core_power }] $scale [expr { 1e3 * $core_power }] [expr { 1e3 * $pad_power }] \
  [file tail $env(IR_VCD)] $parasitics]

# feed points on each supply pad's link, the only sources
proc pad_sources { block net_name pad_master } {
  set sources {}
  set net [$block findNet $net_name]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $pad_master } {
      continue
    }
    set pad [$inst getBBox]
    set best 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] } {
          continue
        }
        set x1 [expr { max([$wire xMin], [$pad xMin]) }]
        set y1 [expr { max([$wire yMin], [$pad yMin]) }]
        set x2 [expr { min([$wire xMax], [$pad xMax]) }]
        set y2 [expr { min([$wire yMax], [$pad yMax]) }]
        if { $x2 > $x1 && $y2 > $y1 && ($x2 - $x1) * ($y2 - $y1) > $best } {
          set best [expr { ($x2 - $x1) * ($y2 - $y1) }]
          set centre [list [ord::dbu_to_microns [expr { ($x1 + $x2) / 2 }]] \
            [ord::dbu_to_microns [expr { ($y1 + $y2) / 2 }]]]
        }
      }
    }
    if { $best == 0 } {
      error "no $net_name wire on pad [$inst getName]"
    }
    lappend sources $centre
  }
  return $sources
}

proc worst_drop { voltage_file supply } {
  set file [open $voltage_file r]
  set worst 0.0
  set nodes 0
  while { [gets $file line] >= 0 } {
    set voltage [lindex [split $line ,] end]
    if { ![string is double -strict [string trim $voltage]] } {
      continue
    }
    set worst [expr { max($worst, abs($supply - $voltage)) }]
    incr nodes
  }
  close $file
  if { $nodes == 0 } {
    error "no node voltages in $voltage_file"
  }
  return $worst
}

set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach { net_name pad_master } {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
  set sources [pad_sources $block $net_name $pad_master]
  if { [llength $sources] != 5 } {
    error "[llength $sources] $net_name pads, expected 5"
  }
  set vsrc($net_name) $env(IR_WORK)/$net_name.vsrc
  set file [open $vsrc($net_name) w]
  foreach source $sources {
    puts $file [format "%.3f, %.3f, 30, %.2f" {*}$source [expr { $net_name eq "VDD" ? $supply_v : 0.0 }]]
  }
  close $file
}

# how psm combines its own power with set_pdnsim_inst_power
# this psm adds the user figure to the power it takes from sta for the same
# instance instead of replacing it, so a solve with every user figure at zero
# still shows the sta drop; each instance then gets its target less its sta
# power, and psm's Total power line shows only that difference
foreach { db_inst power target } $instances {
  set_pdnsim_inst_power -inst [$db_inst getName] -power 0.0
}
analyze_power_grid -net VDD -vsrc $vsrc(VDD) -voltage_file $env(IR_WORK)/VDD.zero.csv
set zero_drop [worst_drop $env(IR_WORK)/VDD.zero.csv $supply_v]
set adds [expr { $zero_drop > 1e-6 }]
puts [format "ir-workload: solver %s user power, %.3f mV with every user figure at zero" \
  [expr { $adds ? "adds" : "replaces" }] [expr { 1e3 * $zero_drop }]]

foreach { db_inst power target } $instances {
  set_pdnsim_inst_power -inst [$db_inst getName] -power [expr { $adds ? $target - $power : $target }]
}

# the figures, one report for each net
puts "ir-workload: analysis"
set results {}
foreach net_name {VDD VSS} {
  set voltage_file $env(IR_WORK)/$net_name.voltage.csv
  analyze_power_grid -net $net_name -vsrc $vsrc($net_name) -voltage_file $voltage_file
  puts [format "ir-workload: %s worst drop %.6f V from %s" $net_name \
    [worst_drop $voltage_file [expr { $net_name eq "VDD" ? $supply_v : 0.0 }]] $voltage_file]
  lappend results $net_name $voltage_file
}
puts "ir-workload: results $results"
