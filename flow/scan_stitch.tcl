set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A clock pin's domain is the port found by walking back through buffers, inverters and
# clock gates. Results are kept per net.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_domain {net} {
  global domain_of_net
  if {[info exists domain_of_net($net)]} {
    return $domain_of_net($net)
  }
  set domain ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set domain [$bterm getName]
    }
  }
  if {$domain eq ""} {
    set driver [net_driver $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set domain [clock_domain [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set domain [clock_domain [[$inst getFirstInput] getNet]]
      }
    }
  }
  set domain_of_net($net) $domain
  return $domain
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

proc register_domain {inst} {
  foreach iterm [$inst getITerms] {
    if {[regexp -nocase {^clk$} [[$iterm getMTerm] getName]]} {
      set net [$iterm getNet]
      return [expr {$net eq "NULL" ? "" : [clock_domain $net]}]
    }
  }
  return ""
}

# The register domains in a net's combinational fan-in cone
proc cone_domains {net} {
  global cone_of_net
  if {[info exists cone_of_net($net)]} {
    return $cone_of_net($net)
  }
  set cone_of_net($net) {}
  set driver [net_driver $net]
  set domains {}
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[is_register $inst]} {
      set domains [list [register_domain $inst]]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend domains {*}[cone_domains [$iterm getNet]]
        }
      }
    }
  }
  set cone_of_net($net) [lsort -unique $domains]
  return $cone_of_net($net)
}

# A synchronizer's first stage takes D from the other domain, or is named so in pcd_sync
proc first_stage {flop domain} {
  global sync_first_stage
  if {[string match $sync_first_stage [$flop getName]]} {
    return 1
  }
  set net [[$flop findITerm D] getNet]
  foreach other [cone_domains $net] {
    if {$other ne "" && $other ne $domain} {
      return 1
    }
  }
  return 0
}

# GROUPING
set flops_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [register_domain $inst]
  if {![dict exists $scan_chains $domain]} {
    error "scan flop [$inst getName] has no known clock domain ('$domain')"
  }
  dict lappend flops_of $domain $inst
}

# SNAKE ORDER
# Flops are taken in bands of rows, west to east and back, and each domain's snake is cut
# into its chains of equal length.
proc snake_key {x y} {
  global scan_band dbu
  set band [expr {int($y / ($scan_band * $dbu))}]
  return [list $band [expr {$band % 2 ? -$x : $x}]]
}

proc snake {flops} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend keyed [list {*}[snake_key $x $y] $flop]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# A shift hop between two clock gates' branches sees their skew, which took a hold
# buffer on nearly every hop of a plain snake (r07: 10,812 of 13,107). The flops of one
# gate, or of one free-running clock net, therefore follow each other in the chain, and
# the groups are taken in the snake order of their centres.
proc gate_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  set driver [net_driver $net]
  if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return [$net getName]
}

proc grouped_snake {flops} {
  set members [dict create]
  foreach flop $flops {
    dict lappend members [gate_of $flop] $flop
  }
  set keyed {}
  dict for {gate group} $members {
    set sum_x 0
    set sum_y 0
    foreach flop $group {
      lassign [$flop getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    lappend keyed [list {*}[snake_key [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $gate]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order {*}[snake [dict get $members [lindex $item 2]]]
  }
  return $order
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# Drop a cell whose outputs drive nothing, and so on up its inputs
proc prune {net} {
  global block
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [net_driver $net]
  odb::dbNet_destroy $net
  if {$driver eq ""} return
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    prune $input
  }
}

# STITCHING
set chain_report [open $stage_dir/chains.rpt w]
set chain 0
dict for {domain count} $scan_chains {
  set order [grouped_snake [dict get $flops_of $domain]]
  set total [llength $order]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set members [lrange $order $first $last]

    # Move the last flop that is no first stage to the end of the chain
    set end [expr {[llength $members] - 1}]
    set pick $end
    while {$pick >= 0 && [first_stage [lindex $members $pick] $domain]} {
      incr pick -1
    }
    if {$pick < 0} {
      error "chain $chain holds only synchronizer first stages"
    }
    if {$pick != $end} {
      set tail [lindex $members $pick]
      set members [linsert [lreplace $members $pick $pick] end $tail]
    }

    set source [port_net "scan_in\[$chain\]"]
    foreach flop $members {
      [$flop findITerm SI] connect $source
      set source [[$flop findITerm QN] getNet]
    }

    # The RTL ties scan_out low; the port moves to the chain's last QN
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $source
    if {$tied ne "NULL"} {
      prune $tied
    }

    puts $chain_report [format "chain %d  domain %-5s  length %5d  first %s  last %s" \
      $chain $domain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
    dict set chain_members $chain $members
    incr chain
  }
}
puts $chain_report ""
dict for {chain members} $chain_members {
  puts $chain_report "CHAIN $chain"
  foreach flop $members {
    lassign [$flop getLocation] x y
    puts $chain_report [format "  %-60s %9.2f %9.2f" [$flop getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
close $chain_report
