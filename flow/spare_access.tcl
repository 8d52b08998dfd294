# -----------------------------------------------------------------------------
# spare_access.tcl    Metal2 access kept free over open spare outputs
# -----------------------------------------------------------------------------

# A Metal2 routing obstruction is laid over one via site of every open output
# of a spare cell or revision tie before global routing, and removed after the
# last detailed routing (the ECO's), so that no net takes the track that a
# later metal change needs. Each site is a Via1_YY on a Metal2 track whose cut
# lands on the output's Metal1 shape, with a stub one track pitch along the
# track, which is how make spare-cells judges access. The router keeps its
# spacing to an obstruction, so nothing comes within spacing of the site.
#
# flow/route_layers.tcl (before global routing) lays them, and flow/eco.tcl
# takes them off after its detailed routing, so that the ECO's incremental
# routing keeps off the sites too and the final views carry none.

proc spare_access_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match spare_set.spare_c*.spare_* $name]
        || [string match u_regs.u_revision.rev_* $name]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Metal1 shapes of a master pin in design coordinates (rows give R0 and MX)
proc spare_access_shapes {inst mterm} {
  set box    [$inst getBBox]
  set x      [$box xMin]
  set y      [$box yMin]
  set height [[$inst getMaster] getHeight]
  set width  [[$inst getMaster] getWidth]
  set orient [$inst getOrient]
  set rects {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "Metal1"} {
        continue
      }
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      switch $orient {
        R0   { lappend rects [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
        MX   { lappend rects [list [expr {$x + $x0}] [expr {$y + $height - $y1}] \
                                   [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
        MY   { lappend rects [list [expr {$x + $width - $x1}] [expr {$y + $y0}] \
                                   [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
        R180 { lappend rects [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] \
                                   [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
        default {
          utl::error FLW 990 "[$inst getName] is placed $orient, which spare_access.tcl does not read."
        }
      }
    }
  }
  return $rects
}

proc spare_access_open {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" || ([$net getITermCount] == 1 && [$net getBTermCount] == 0)}]
}

proc spare_access_clear {site others space} {
  lassign $site sx0 sy0 sx1 sy1
  foreach rect $others {
    lassign $rect x0 y0 x1 y1
    if {$sx0 - $space < $x1 && $sx1 + $space > $x0 && $sy0 - $space < $y1 && $sy1 + $space > $y0} {
      return 0
    }
  }
  return 1
}

# First site over the pin that stays in the cell and keeps the Metal2
# spacing off every other signal pin of the cell (those pins need the same
# tracks), and the first that fits at all
proc spare_access_site {rects others box via} {
  dict with via {}
  set first {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set low  [expr {int(ceil(double($x0 + $cut_half - $origin) / $pitch))}]
    set high [expr {int(floor(double($x1 - $cut_half - $origin) / $pitch))}]
    for {set track $low} {$track <= $high} {incr track} {
      set x [expr {$origin + $track * $pitch}]
      for {set y [expr {$y0 + $cut_half}]} {$y <= $y1 - $cut_half} {incr y $step} {
        foreach site [list [list [expr {$x - $pad_x}] [expr {$y - $pad_y}] [expr {$x + $pad_x}] [expr {$y + $reach}]] \
                           [list [expr {$x - $pad_x}] [expr {$y - $reach}] [expr {$x + $pad_x}] [expr {$y + $pad_y}]]] {
          if {[lindex $site 1] < [$box yMin] || [lindex $site 3] > [$box yMax]} {
            continue
          }
          if {$first eq ""} {
            set first $site
          }
          if {[spare_access_clear $site $others $space]} {
            return [list $site $first]
          }
        }
      }
    }
  }
  return [list {} $first]
}

# Sites of every open output, with Via1_YY's cut and Metal2 pad, and a stub
# one track pitch long past the via centre
proc spare_access_sites {} {
  set block  [ord::get_db_block]
  set tech   [ord::get_db_tech]
  set metal2 [$tech findLayer Metal2]
  set grid   [$block findTrackGrid $metal2]
  set via [dict create origin [lindex [$grid getGridX] 0] pitch [$metal2 getPitchX] \
             space [$metal2 getSpacing] step [expr {max([$tech getManufacturingGrid], 20)}] \
             reach [expr {[$metal2 getPitchX] + [$metal2 getWidth] / 2}]]
  foreach shape [[$tech findVia Via1_YY] getBoxes] {
    switch [[$shape getTechLayer] getName] {
      Via1   { dict set via cut_half [expr {[$shape getDX] / 2}] }
      Metal2 { dict set via pad_x [expr {[$shape getDX] / 2}]
               dict set via pad_y [expr {[$shape getDY] / 2}] }
    }
  }

  set sites {}
  set crowded 0
  set missing {}
  foreach inst [spare_access_cells] {
    set others {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$mterm getIoType] eq "OUTPUT" && [spare_access_open $iterm]} {
        lappend outputs $mterm
      } else {
        lappend others {*}[spare_access_shapes $inst $mterm]
      }
    }
    foreach mterm $outputs {
      lassign [spare_access_site [spare_access_shapes $inst $mterm] $others [$inst getBBox] $via] best first
      if {$best ne ""} {
        lappend sites $best
      } elseif {$first ne ""} {
        lappend sites $first
        incr crowded
      } else {
        lappend missing "[$inst getName] [$mterm getName]"
      }
    }
  }
  if {[llength $missing]} {
    utl::warn FLW 991 "No Metal2 via site on [llength $missing] open spare outputs: [join $missing {, }]"
  }
  return [list $sites $crowded]
}

proc spare_access_reserve {} {
  set block  [ord::get_db_block]
  set metal2 [[ord::get_db_tech] findLayer Metal2]
  lassign [spare_access_sites] sites crowded
  foreach site $sites {
    odb::dbObstruction_create $block $metal2 {*}$site
  }
  utl::info FLW 992 "Kept Metal2 free over [llength $sites] open spare outputs ($crowded close to another pin of the cell)."
}

# Obstructions carry no name, so every Metal2 obstruction inside a spare or
# revision cell goes, including those over an output that a change has used
proc spare_access_release {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [spare_access_cells] {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "Metal2"} {
      continue
    }
    foreach cell $boxes {
      lassign $cell x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        odb::dbObstruction_destroy $obstruction
        incr removed
        break
      }
    }
  }
  utl::info FLW 993 "Removed $removed Metal2 obstructions over open spare outputs."
}
