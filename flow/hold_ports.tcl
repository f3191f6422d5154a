# inputs kept out of hold repair
# the flow times SS and FF in one session, and there the inputs' minimum delay counts from a register that the
# mean-arrival procedure picks for both corners at once. On top-route-11b's tree that point fell 43 ps earlier
# at FF than in sign-off's session of FF alone (242.6 against 285.2 ps), so hold repair put a hold buffer on
# each of the 512 l2_rdata paths (598 in top-route-11a), which filled the return buffer's pin channels and
# stopped the detailed router. The nets from a port listed in hold_skip_ports to its first register are held
# from hold repair, and sign-off times them at FF alone. Their port buffer becomes hold_port_cell, which gives
# them at FF alone the hold that the tree leaves them short of without a cell more in the channels
if {[file exists flow/$::level/hold.tcl]} {
  uplevel #0 [list source flow/$::level/hold.tcl]
}

proc hold_skip_nets {} {
  global hold_skip_ports
  set nets {}
  if {![info exists hold_skip_ports]} {
    return $nets
  }
  foreach port [get_ports $hold_skip_ports] {
    set net [[sta::sta_to_db_port $port] getNet]
    while {$net ne "NULL"} {
      lappend nets $net
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match {[BH][UB]*} [[[$iterm getInst] getMaster] getName]]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      set net $next
    }
  }
  if {![llength $nets]} {
    error "hold_skip_ports $hold_skip_ports names no net"
  }
  return $nets
}

proc hold_skip_begin {} {
  set nets [hold_skip_nets]
  if {[info exists ::hold_port_cell]} {
    if {[[ord::get_db] findMaster $::hold_port_cell] eq "NULL"} {
      error "no cell $::hold_port_cell"
    }
    set swapped 0
    foreach net $nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[string match hold_port_cell_* [$inst getName]]} continue
      if {[string match BUF* [[$inst getMaster] getName]]} {
        replace_cell [get_cells [$inst getName]] $::hold_port_cell
        incr swapped
      }
    }
    puts "port buffers made $::hold_port_cell: $swapped"
  }

  # a second hold cell behind each port buffer, inserted once
  if {[info exists ::hold_port_second_cell]} {
    set block [ord::get_db_block]
    set second [[ord::get_db] findMaster $::hold_port_second_cell]
    if {$second eq "NULL"} {
      error "no cell $::hold_port_second_cell"
    }
    set inserted 0
    set restored 0
    foreach port [get_ports $::hold_skip_ports] {
      foreach iterm [[[sta::sta_to_db_port $port] getNet] getITerms] {
        set buffer [$iterm getInst]
        if {![$iterm isInputSignal] || [[$buffer getMaster] getName] ne $::hold_port_cell} continue
        set output [[$buffer findITerm Y] getNet]
        set loads [lmap load [$output getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        # a setup repair can resize this cell to a buffer. The swap above then made 59 buffers on these nets
        # hold cells, and the insertion below stopped on a net that was gone (top-eco-18a, ODB-0440)
        if {[llength $loads] == 1 && [string match hold_port_cell_* [[[lindex $loads 0] getInst] getName]]} {
          set cell [[lindex $loads 0] getInst]
          if {[$cell getMaster] ne $second} {
            replace_cell [get_cells [$cell getName]] $::hold_port_second_cell
            incr restored
          }
          continue
        }
        set cell [odb::dbInst_create $block $second hold_port_cell_[$buffer getName]]
        set net [odb::dbNet_create $block hold_port_net_[$buffer getName]]
        foreach load $loads {
          $load disconnect
          $load connect $net
        }
        [$cell findITerm A] connect $output
        [$cell findITerm Y] connect $net
        lassign [$buffer getLocation] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr inserted
      }
    }
    if {$inserted} {
      global_connect
      detailed_placement
      puts "second hold cells $::hold_port_second_cell behind the port buffers: $inserted"
    }
    if {$restored} {
      puts "second hold cells made $::hold_port_second_cell again: $restored"
    }
    set nets [hold_skip_nets]
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  if {[llength $nets]} {
    puts "held from hold repair: [llength $nets] nets from $::hold_skip_ports"
  }
  return $nets
}

proc hold_skip_end {nets} {
  foreach net $nets {
    $net setDoNotTouch 0
  }
}
