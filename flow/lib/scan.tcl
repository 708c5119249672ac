# Scan replacement and stitching

# Scan twin of a flop master, or nothing where it has none
proc scan_twin_name {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return "SDFHx${drive}_ASAP7_75t_$vt"
  }
  return ""
}

proc is_flop_master {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Swap every flop for its scan twin, except those named in keep_off.
# The twin has QN only, as the flop had, so a chain inverts at every stage.
proc swap_scan_flops {scan_enable_port keep_off} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_flop_master $master_name] || [string match SDF* $master_name]} {
      continue
    }
    set name [$inst getName]
    if {[matches_any $name $keep_off]} {
      incr kept
      continue
    }
    set twin [scan_twin_name $master_name]
    if {$twin eq ""} {
      error "flop $name ($master_name) has no scan twin"
    }
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: swapped $swapped flops for scan twins, kept $kept off the chains"
  return $swapped
}

# Clock port that reaches a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Order flops along a serpentine through horizontal bands of the core
proc serpentine_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int([ord::dbu_to_microns $y] / $band)}]
    set along [ord::dbu_to_microns $x]
    if {$row % 2} {
      set along [expr {-$along}]
    }
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -real -index 1 $keyed] {
    lappend ordered $item
  }
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap item $ordered {lindex $item 2}]
}

# Drive an output port from a flop's net in place of its tie cell, through
# a buffer of its own at the pin. The tie's buffers go, or the old net would
# keep the port's name and a second driver in every netlist written from
# the layout.
proc drive_port_from {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set old_net [$bterm getNet]
  $bterm disconnect
  if {$old_net ne "NULL"} {
    remove_dead_drivers $old_net
  }
  set base [string map {[ _ ] {}} $port_name]
  set port_net [odb::dbNet_create $block ${base}_net]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${base}_buffer]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
}

# Remove the ties, buffers and inverters that drive a net with no load left,
# walking back from that net
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver $iterm
    }
    set next "NULL"
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(TIE|BUF|INV)} $master]} {
        return
      }
      if {[set input [$inst findITerm A]] ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Remove tie cells that drive nothing any more
proc remove_idle_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}

# Stitch the scan flops of each clock into the given chains by location.
# domains: a list of {clock_port scan_in_ports scan_out_ports}
proc stitch_scan_chains {domains max_length {band 5.0}} {
  set block [ord::get_db_block]
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set source [clock_source [$inst findITerm CLK]]
    dict lappend by_clock $source $inst
  }
  foreach source [dict keys $by_clock] {
    if {$source ni [lmap domain $domains {lindex $domain 0}]} {
      error "scan: [llength [dict get $by_clock $source]] scan flops have no chain for clock '$source'"
    }
  }

  set chain_index 0
  foreach domain $domains {
    lassign $domain clock_port inputs outputs
    set flops [serpentine_order [expr {[dict exists $by_clock $clock_port] ? [dict get $by_clock $clock_port] : {}}] $band]
    set count [llength $inputs]
    set total [llength $flops]
    set length [expr {int(ceil(double($total) / $count))}]
    if {$length > $max_length} {
      error "scan: $total flops on $clock_port need chains of $length, over $max_length"
    }
    for {set chain 0} {$chain < $count} {incr chain} {
      set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
      if {[llength $members] == 0} {
        error "scan: chain [lindex $inputs $chain] on $clock_port would be empty"
      }
      # A synchronizer's first stage never ends a chain, or the chain's
      # last bit would leave the block through a metastable flop.
      if {[string match *stage1_q* [[lindex $members end] getName]] && [llength $members] > 1} {
        set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
      }
      set previous [[$block findBTerm [lindex $inputs $chain]] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_net_$chain_index"]
        [$block findBTerm [lindex $inputs $chain]] connect $previous
      }
      foreach flop $members {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
          [$flop findITerm QN] connect $previous
        }
      }
      drive_port_from [lindex $outputs $chain] $previous
      puts "scan: chain [lindex $inputs $chain] -> [lindex $outputs $chain] on $clock_port holds [llength $members] flops"
      incr chain_index
    }
  }
  remove_idle_ties
}
