# Scan flop swap and chain stitching
# The kit's scan_replace fails on ASAP7, so flops are swapped and chains stitched in odb.

# Find a master in any loaded library
proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "scan: no master $name" }
  return $master
}

# Net of a block pin, created if the pin has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Replace every DFFHQN by the SDFH of the same drive and flavour
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set old [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $old -> drive flavour]} continue
    set new [find_master SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $block ${name}_qn]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $new $name]
    foreach pin {D CLK QN} {
      [$inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$inst findITerm SE] connect $enable
    # Loop each flop onto itself until the chains are stitched by placement
    [$inst findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  set left 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
      puts "scan: [$inst getName] ([$master getName]) has no scan twin"
      incr left
    }
  }
  if {$left} { error "scan: $left flops could not be swapped" }
  puts "scan: swapped $swapped flops to SDFH"
  return $swapped
}

# Driver of a net, behind buffers and inverters: an iterm, a bterm or NULL
proc net_source {net} {
  while {$net ne "NULL"} {
    set source NULL
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source $iterm; break }
    }
    if {$source eq "NULL"} { return NULL }
    set master [[$source getInst] getMaster]
    if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]]} { return $source }
    set net NULL
    foreach iterm [[$source getInst] getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return NULL
}

# Clock port that reaches a register's clock pin, through gates and buffers
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set source [net_source $net]
    if {$source eq "NULL"} { return "" }
    if {[string match *dbBTerm* $source]} { return [$source getName] }
    set driver [$source getInst]
    if {![string match ICG* [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

# Order flops along a strip by y, then x
proc by_position {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  if {$ay != $by} { return [expr {$ay < $by ? -1 : 1}] }
  return [expr {$ax - $bx}]
}
proc by_x {a b} {
  return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}

# Stitch the chains by placement: chain 15 takes the APB registers, the others the core registers in balanced strips
proc stitch_scan_chains {} {
  global scan_chains scan_apb_chain
  set block [ord::get_db_block]
  set core {}
  set apb {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [clock_domain $inst]
    switch -- $domain {
      core_clk { lappend core $inst }
      apb_pclk { lappend apb $inst }
      default { error "scan: [$inst getName] is clocked from '$domain', not from core_clk or apb_pclk" }
    }
  }

  # Find synchronizer first stages and the stage that follows each
  set async_ports {core_rst_n apb_presetn}
  set follower {}
  set first_stages {}
  foreach inst [concat $core $apb] {
    set source [net_source [[$inst findITerm D] getNet]]
    if {$source eq "NULL"} continue
    if {[string match *dbBTerm* $source]} {
      if {[$source getName] in $async_ports} { lappend first_stages $inst }
      continue
    }
    set driver [$source getInst]
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      dict set follower $driver $inst
      if {[clock_domain $driver] ne [clock_domain $inst]} { lappend first_stages $inst }
    }
  }

  # Cut the core registers into strips of equal count, west to east
  set core [lsort -command by_x $core]
  set core_chains [expr {$scan_chains - 1}]
  set chains {}
  set start 0
  for {set c 0} {$c < $core_chains} {incr c} {
    set end [expr {($c + 1) * [llength $core] / $core_chains}]
    lappend chains [lsort -command by_position [lrange $core $start [expr {$end - 1}]]]
    set start $end
  }
  set chains [linsert $chains $scan_apb_chain [lsort -command by_position $apb]]

  # Let each first stage shift straight into its own second stage, and end no chain on one
  foreach first $first_stages {
    if {![dict exists $follower $first]} continue
    set second [dict get $follower $first]
    for {set c 0} {$c < [llength $chains]} {incr c} {
      set chain [lindex $chains $c]
      set at [lsearch -exact $chain $second]
      if {$at >= 0} { lset chains $c [lreplace $chain $at $at] }
    }
    for {set c 0} {$c < [llength $chains]} {incr c} {
      set chain [lindex $chains $c]
      set at [lsearch -exact $chain $first]
      if {$at >= 0} { lset chains $c [linsert $chain [expr {$at + 1}] $second] }
    }
  }
  for {set c 0} {$c < [llength $chains]} {incr c} {
    set chain [lindex $chains $c]
    if {[lindex $chain end] in $first_stages} {
      lset chains $c [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }
  }

  # Connect scan_in, each QN to the next SI, and the last QN to scan_out
  set lengths {}
  for {set c 0} {$c < [llength $chains]} {incr c} {
    set previous [port_net "scan_in\[$c\]"]
    foreach inst [lindex $chains $c] {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    connect_scan_out "scan_out\[$c\]" $previous
    lappend lengths [llength [lindex $chains $c]]
  }
  puts "scan: stitched [llength $chains] chains, lengths $lengths, [llength $first_stages] synchronizer first stages kept off chain ends"
  return $chains
}

# Drive a scan output from a chain's last register instead of its tie
proc connect_scan_out {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  set driver NULL
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
  }
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    # Keep the port buffer and feed it from the chain
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set tie [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        remove_dead_tie $tie
      }
    }
    return
  }
  $bterm disconnect
  $bterm connect $net

  # Rename a tie net that kept the port's name, or the netlist writer merges the two
  if {$old ne "NULL" && [$old getName] eq $name} {
    $old rename "[string map {[ _ ] _} $name]tie"
  }
  if {$old ne "NULL"} { remove_dead_tie $old }
}

# Remove a tie cell and its net once nothing reads it
proc remove_dead_tie {net} {
  if {[llength [$net getBTerms]]} return
  set loads 0
  set tie NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set tie [$iterm getInst] } else { incr loads }
  }
  if {$loads} return
  if {$tie ne "NULL" && [string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
  odb::dbNet_destroy $net
}

# Give every scan port a buffer beside its pin; stitching joins the ports straight to flops
proc buffer_scan_ports {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [find_master BUFx2_ASAP7_75t_L]
  set buffered 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_* [$bterm getName]] || [$bterm getName] eq "scan_en"} continue
    set net [$bterm getNet]
    lassign [$bterm getFirstPinLocation] ok px py
    if {[$bterm getIoType] eq "INPUT"} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
      if {![llength $loads]} continue
      insert_buffer -net [$net getName] -load_pins $loads -buffer_cell [$master getName] \
        -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] -buffer_name scan_port_buffer
    } else {
      # insert_buffer takes no port as a load, so an output gets its buffer and net by hand
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
      }
      if {[string match BUF* $driver]} continue
      set name scan_port_buffer_[string map {[ _ ] {}} [$bterm getName]]
      set buffer [odb::dbInst_create $block $master $name]
      set port_net [odb::dbNet_create $block ${name}_net]
      $bterm disconnect
      $bterm connect $port_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
      $buffer setLocation $px $py
      $buffer setPlacementStatus PLACED
    }
    incr buffered
  }
  puts "scan: $buffered scan ports buffered"
}
