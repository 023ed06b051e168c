# Supply straps on the track plan

# Lay one minimum-width wire of VDD or VSS on every power track of a layer,
# across the core and around the keep-out boxes. With make_pins, each wire
# is also a block pin of its net.
proc add_track_straps {layer_name make_pins {keepouts {}}} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half_width [expr {[$layer getWidth] / 2}]
  set core [$block getCoreArea]
  set horizontal [expr {[$layer getDirection] == "HORIZONTAL"}]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    if {$make_pins} {
      set bterm [$block findBTerm $net_name]
      if {$bterm == "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
        $bterm setSpecial
      }
      set bpin [odb::dbBPin_create $bterm]
    }
    set count 0
    set index -1
    foreach centre [track_coordinates $layer_name] {
      incr index
      if {[track_role $index] != $net_name} {
        continue
      }
      if {$horizontal} {
        if {$centre <= [$core yMin] || $centre >= [$core yMax]} {
          continue
        }
        set segments [list [list [$core xMin] [$core xMax]]]
        set low [expr {$centre - $half_width}]
        set high [expr {$centre + $half_width}]
      } else {
        if {$centre <= [$core xMin] || $centre >= [$core xMax]} {
          continue
        }
        set segments [list [list [$core yMin] [$core yMax]]]
        set low [expr {$centre - $half_width}]
        set high [expr {$centre + $half_width}]
      }

      # Cut the wire where it crosses a keep-out
      foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$horizontal} {
          lassign [list $y0 $y1 $x0 $x1] across_low across_high along_low along_high
        } else {
          lassign [list $x0 $x1 $y0 $y1] across_low across_high along_low along_high
        }
        if {$high <= $across_low || $low >= $across_high} {
          continue
        }
        set kept {}
        foreach segment $segments {
          lassign $segment start end
          if {$end <= $along_low || $start >= $along_high} {
            lappend kept $segment
            continue
          }
          if {$start < $along_low} {
            lappend kept [list $start $along_low]
          }
          if {$end > $along_high} {
            lappend kept [list $along_high $end]
          }
        }
        set segments $kept
      }

      foreach segment $segments {
        lassign $segment start end
        if {$horizontal} {
          set box [list $start $low $end $high]
        } else {
          set box [list $low $start $high $end]
        }
        odb::dbSBox_create $swire $layer {*}$box STRIPE
        if {$make_pins} {
          odb::dbBox_create $bpin $layer {*}$box
        }
        incr count
      }
    }
    if {$make_pins} {
      $bpin setPlacementStatus FIRM
    }
    puts "Laid $count $layer_name wires of $net_name"
  }
}
