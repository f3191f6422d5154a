set database $::env(DATABASE)
set mutation $::env(MUTATION)
set output $::env(OUTPUT)
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

proc turn {inst orientation} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  $inst setPlacementStatus $status
}

proc first_macro {master} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { return $inst }
  }
  error "no instance of $master"
}

# moves the first pin of a port by dx and dy, or onto another layer and edge
proc move_pin {port dx dy {layer {}}} {
  set bpin [lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set old_layer [$box getTechLayer]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  odb::dbBox_destroy $box
  if {$layer eq {}} { set layer $old_layer }
  odb::dbBox_create $bpin $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
}

switch -- $mutation {
  turned_sram {
    turn [first_macro [expr {[$block findInst u_slice_ne] eq "NULL" ? "fakeregfile_32x46" : "fakeregfile_64x64"}]] R180
  }
  north_pin {
    set bpin [lindex [[$block findBTerm link_valid] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set x 10008
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin [$tech findLayer M5] $x [expr {[$die yMax] - 240}] [expr {$x + 24}] [$die yMax]
  }
  broken_chain {
    set cut 0
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]] && [incr cut] == 500} {
        [$inst findITerm SI] disconnect
        break
      }
    }
  }
  short_chain {
    # one flop leaves its chain, because the flop after it takes its scan input
    set count 0
    set next {}
    foreach inst [$block getInsts] {
      if {![string match SDF* [[$inst getMaster] getName]] || [incr count] < 500} continue
      foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next $iterm
        }
      }
      if {$next ne {}} {
        $next connect [[$inst findITerm SI] getNet]
        break
      }
    }
    if {$next eq {}} {
      error "no scan flop drives the next one's scan input directly"
    }
  }
  far_register {
    # the register behind link_data[0] (the slice) or behind u_slice_ne's sret_valid (the top), 40 um away
    if {[$block findInst u_slice_ne] eq "NULL"} {
      set net [[$block findBTerm {link_data[0]}] getNet]
    } else {
      set net [[[$block findInst u_slice_ne] findITerm sret_valid] getNet]
    }
    # past the port buffer that placement inserts
    foreach iterm [$net getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
        set net [[[$iterm getInst] findITerm Y] getNet]
        break
      }
    }
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [string match SDF* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 40000}] $y
        set moved 1
        break
      }
    }
    if {!$moved} {
      error "no register on [$net getName] to move"
    }
  }
  turned_slice {
    turn [$block findInst u_slice_se] R0
  }
  west_pin_astray {
    move_pin draw_valid 0 30000
  }
  open_keepout {
    foreach obstruction [$block getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq "M3"} {
        odb::dbObstruction_destroy $obstruction
      }
    }
  }
  default {
    error "no mutation $mutation"
  }
}
write_db $output
