# links from the core ring to the VDD and VSS pads; pdngen cannot make them here, since
# no supply pin of these pads reaches the pad edge that faces the core
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set clearance [ord::microns_to_dbu 3.0]
set max_width [ord::microns_to_dbu 30.0]
set min_width [ord::microns_to_dbu 8.0]

# the pin of a pad's supply that lies deepest in the pad, as {layer low high} from its outer edge
proc inner_pin { master pin_name } {
  set best {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getName] ne $pin_name } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { [$layer getName] ni {TopMetal1 TopMetal2} } {
          continue
        }
        if { $best eq {} || [$box yMin] > [lindex $best 1] } {
          set best [list $layer [$box yMin] [$box yMax]]
        }
      }
    }
  }
  return $best
}

proc pad_side { box core } {
  if { [$box yMax] <= [$core yMin] } { return south }
  if { [$box yMin] >= [$core yMax] } { return north }
  if { [$box xMax] <= [$core xMin] } { return west }
  return east
}

# a rectangle from depth (measured inward from the pad's outer edge) and the along-edge span
proc side_rect { side box depth_lo depth_hi along_lo along_hi } {
  switch $side {
    south { list $along_lo [expr { [$box yMin] + $depth_lo }] $along_hi [expr { [$box yMin] + $depth_hi }] }
    north { list $along_lo [expr { [$box yMax] - $depth_hi }] $along_hi [expr { [$box yMax] - $depth_lo }] }
    west { list [expr { [$box xMin] + $depth_lo }] $along_lo [expr { [$box xMin] + $depth_hi }] $along_hi }
    east { list [expr { [$box xMax] - $depth_hi }] $along_lo [expr { [$box xMax] - $depth_lo }] $along_hi }
  }
}

proc overlaps { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr { $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2 }
}

# TopVia2 array filling a rectangle
proc via_array { block tech rect } {
  lassign $rect x1 y1 x2 y2
  set cut 900
  set space 1060
  set enclosure 500
  set cols [expr { ($x2 - $x1 - 2 * $enclosure + $space) / ($cut + $space) }]
  set rows [expr { ($y2 - $y1 - 2 * $enclosure + $space) / ($cut + $space) }]
  set name "pad_link_via_${cols}x${rows}"
  set via [$block findVia $name]
  if { $via == "NULL" } {
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $space
    $params setYCutSpacing $space
    foreach setter {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
      $params $setter $enclosure
    }
    $params setNumCutCols $cols
    $params setNumCutRows $rows
    set via [odb::dbVia_create $block $name]
    $via setViaParams $params
  }
  list $via [expr { ($x1 + $x2) / 2 }] [expr { ($y1 + $y2) / 2 }]
}

# TopVia2 arrays in the free spans of a rectangle: the grid's own vias where its
# TopMetal2 stripes cross the ring are kept, and a second array over them, off by
# a fraction of the pitch, would break the cut width and spacing rules (TV2.a, TV2.b)
proc via_arrays_clear { block tech rect side } {
  lassign $rect x1 y1 x2 y2
  set margin 1060
  set along_x [expr { $side in {south north} }]
  set lo [expr { $along_x ? $x1 : $y1 }]
  set hi [expr { $along_x ? $x2 : $y2 }]
  set blocked {}
  foreach box $::pdn_pad_tv2_boxes {
    if { [overlaps $box $rect] } {
      lassign $box bx1 by1 bx2 by2
      if { $along_x } {
        lappend blocked [list [expr { $bx1 - $margin }] [expr { $bx2 + $margin }]]
      } else {
        lappend blocked [list [expr { $by1 - $margin }] [expr { $by2 + $margin }]]
      }
    }
  }
  set arrays {}
  set start $lo
  foreach span [concat [lsort -integer -index 0 $blocked] [list [list $hi $hi]]] {
    lassign $span span_lo span_hi
    set end [expr { min($span_lo, $hi) }]
    # room for one cut and its enclosure on both sides
    if { $end - $start >= 1900 } {
      if { $along_x } {
        lappend arrays [via_array $block $tech [list $start $y1 $end $y2]]
      } else {
        lappend arrays [via_array $block $tech [list $x1 $start $x2 $end]]
      }
    }
    set start [expr { max($start, $span_hi) }]
  }
  incr ::pdn_pad_tv2_skipped [llength $blocked]
  return $arrays
}

# ring segments and existing supply shapes
set shapes {}
set ::pdn_pad_tv2_boxes {}
set ::pdn_pad_tv2_skipped 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        set via [$wire getBlockVia]
        if { $via eq "NULL" } {
          set via [$wire getTechVia]
        }
        if { $via ne "NULL" && [[$via getTopLayer] getName] eq "TopMetal2" } {
          lappend ::pdn_pad_tv2_boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
        continue
      }
      lappend shapes [list $net_name [$wire getTechLayer] [$wire getWireShapeType] \
        [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]
    }
  }
}

set links 0
foreach {net_name master_name pin_name} {VDD sg13g2_IOPadVdd vdd VSS sg13g2_IOPadVss vss} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getName] ne $master_name } {
      continue
    }
    set box [$inst getBBox]
    set side [pad_side $box $core]
    lassign [inner_pin $master $pin_name] pin_layer pin_lo pin_hi
    set ring_layer [expr { $side in {south north} ? $top2 : $top1 }]
    set link_layer [expr { $side in {south north} ? $pin_layer : $top2 }]

    # the own net's ring segment on this side
    set ring {}
    foreach shape $shapes {
      lassign $shape shape_net layer type rect
      if { $shape_net eq $net_name && $type eq "RING" && $layer eq $ring_layer } {
        lassign $rect x1 y1 x2 y2
        set beside [switch $side {
          south { expr { $y2 <= [$core yMin] && $y1 > [$box yMax] } }
          north { expr { $y1 >= [$core yMax] && $y2 < [$box yMin] } }
          west { expr { $x2 <= [$core xMin] && $x1 > [$box xMax] } }
          east { expr { $x1 >= [$core xMax] && $x2 < [$box xMin] } }
        }]
        if { $beside } {
          set ring $rect
        }
      }
    }
    if { $ring eq {} } {
      utl::error FLW 301 "no $net_name ring beside [$inst getName]"
    }
    lassign $ring rx1 ry1 rx2 ry2
    set ring_depth [switch $side {
      south { expr { $ry2 - [$box yMin] } }
      north { expr { [$box yMax] - $ry1 } }
      west { expr { $rx2 - [$box xMin] } }
      east { expr { [$box xMax] - $rx1 } }
    }]

    # widest window across the pad clear of other nets' shapes on the link layer
    if { $side in {south north} } {
      set along_lo [expr { [$box xMin] + ([$box getDX] - 65000) / 2 }]
      set along_hi [expr { [$box xMax] - ([$box getDX] - 65000) / 2 }]
    } else {
      set along_lo [expr { [$box yMin] + ([$box getDY] - 65000) / 2 }]
      set along_hi [expr { [$box yMax] - ([$box getDY] - 65000) / 2 }]
    }
    set reach [side_rect $side $box $pin_lo $ring_depth $along_lo $along_hi]
    set blocked {}
    foreach shape $shapes {
      lassign $shape shape_net layer type rect
      if { $shape_net ne $net_name && $layer eq $link_layer && [overlaps $rect $reach] } {
        lassign $rect x1 y1 x2 y2
        if { $side in {south north} } {
          lappend blocked [list [expr { $x1 - $clearance }] [expr { $x2 + $clearance }]]
        } else {
          lappend blocked [list [expr { $y1 - $clearance }] [expr { $y2 + $clearance }]]
        }
      }
    }
    set best_lo 0
    set best_hi 0
    set start $along_lo
    foreach span [concat [lsort -integer -index 0 $blocked] [list [list $along_hi $along_hi]]] {
      lassign $span lo hi
      set end [expr { min($lo, $along_hi) }]
      if { $end - $start > $best_hi - $best_lo } {
        set best_lo $start
        set best_hi $end
      }
      set start [expr { max($start, $hi) }]
    }
    if { $best_hi - $best_lo < $min_width } {
      utl::error FLW 302 "no room for a ring link at [$inst getName]"
    }
    set middle [expr { ($best_lo + $best_hi) / 2 }]
    set half [expr { min($best_hi - $best_lo, $max_width) / 2 }]
    set link [side_rect $side $box $pin_lo $ring_depth [expr { $middle - $half }] [expr { $middle + $half }]]
    odb::dbSBox_create $swire $link_layer {*}$link STRIPE

    # vias where the link changes layer, at the pad pin and at the ring
    set pin_rect [side_rect $side $box $pin_lo $pin_hi [expr { $middle - $half }] [expr { $middle + $half }]]
    set ring_rect [side_rect $side $box [expr { $ring_depth - [expr { $side in {south north} ? $ry2 - $ry1 : $rx2 - $rx1 }] }] \
      $ring_depth [expr { $middle - $half }] [expr { $middle + $half }]]
    if { $link_layer ne $pin_layer } {
      foreach array [via_arrays_clear $block $tech $pin_rect $side] {
        odb::dbSBox_create $swire {*}$array STRIPE
      }
    }
    if { $link_layer ne $ring_layer } {
      foreach array [via_arrays_clear $block $tech $ring_rect $side] {
        odb::dbSBox_create $swire {*}$array STRIPE
      }
    }
    incr links
    puts [format "pdn: %s linked to the %s ring on %s, %.1f um wide" [$inst getName] $net_name \
      [$link_layer getName] [ord::dbu_to_microns [expr { 2 * $half }]]]
  }
}
puts "pdn: $links pad links, $::pdn_pad_tv2_skipped grid TopVia2 arrays left in place under them"

# every supply pin on its net and both nets connected
global_connect
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
