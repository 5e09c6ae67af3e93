# ==========================================================================
# scan_stitch.tcl
# Stitches the scan chains by location and buffers scan_en
# ==========================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

proc driver_of {net} {
    if {$net eq "NULL"} { return NULL }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Walks back through buffers, inverters and clock gates to a port or to the
# first register or other cell.
proc source_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return NULL }
        if {[string match *dbBTerm $driver]} { return $driver }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return $driver
        }
    }
    return NULL
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} { error "net $name exists already" }
    return $net
}

proc new_cell {master_name name x y} {
    global db block
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    if {$inst eq "NULL"} { error "cell $name exists already" }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Snake over vertical strips, so that neighbours in the order are
# neighbours on the die.
proc snake_key {x y} {
    global core scan_strip dbu
    set strip [expr {int(($x - [$core xMin]) / ($scan_strip * $dbu))}]
    set along [expr {$strip % 2 ? [$core yMax] - $y : $y - [$core yMin]}]
    return [expr {$strip * 1e9 + $along}]
}

# --------------------------------------------------------------------------
# Scan flops, their domains and synchronizer first stages
# --------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

array set domain {}
foreach flop $flops {
    set clock [source_of [[$flop findITerm CLK] getNet]]
    if {$clock eq "NULL" || ![string match *dbBTerm $clock]} {
        error "[$flop getName] has a clock that no port drives"
    }
    set domain($flop) [$clock getName]
}

# A first stage samples a register of the other clock or a reset pin.
array set first_stage {}
foreach flop $flops {
    set origin [source_of [[$flop findITerm D] getNet]]
    set first_stage($flop) 0
    if {$origin eq "NULL"} continue
    if {[string match *dbBTerm $origin]} {
        set first_stage($flop) [expr {[$origin getName] in {rst_n presetn}}]
    } else {
        set origin_inst [$origin getInst]
        if {[info exists domain($origin_inst)] && $domain($origin_inst) ne $domain($flop)} {
            set first_stage($flop) 1
        }
    }
}

# --------------------------------------------------------------------------
# Order and cut
# --------------------------------------------------------------------------

set ranked {}
foreach flop $flops {
    lassign [centre_of $flop] x y
    lappend ranked [list [expr {$domain($flop) eq "pclk" ? 0 : 1}] [snake_key $x $y] $flop]
}
set order [lmap item [lsort -integer -index 0 [lsort -real -index 1 $ranked]] {lindex $item 2}]

set total [llength $order]
set chains {}
set start 0
for {set k 0} {$k < $scan_chains} {incr k} {
    set length [expr {$total / $scan_chains + ($k < $total % $scan_chains)}]
    set chain [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    # No chain may start or end on a synchronizer's first stage.
    foreach end {0 end} step {1 -1} {
        if {!$first_stage([lindex $chain $end])} continue
        set index [expr {$end eq "end" ? [llength $chain] - 1 : 0}]
        for {set other [expr {$index + $step}]} {$first_stage([lindex $chain $other])} {incr other $step} {}
        set swap [lindex $chain $other]
        lset chain $other [lindex $chain $index]
        lset chain $index $swap
    }
    lappend chains $chain
}

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------

proc output_net {flop} {
    set pin [$flop findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [new_net "[$flop getName]_scan"]
        $pin connect $net
    }
    return $net
}

set lockups 0
set report {}
for {set k 0} {$k < $scan_chains} {incr k} {
    set chain [lindex $chains $k]

    set in_port [$block findBTerm "scan_in\[$k\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [new_net "scan_in_$k"]
        $in_port connect $net
    }

    set previous NULL
    foreach flop $chain {
        if {$previous ne "NULL" && $domain($previous) ne $domain($flop)} {
            # Lockup latch, open while the launching clock is low, so the
            # capturing domain sees the bit for half a cycle longer.
            lassign [centre_of $previous] x y
            set latch [new_cell $lockup_cell "scan_lockup_$k" $x $y]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [new_net "scan_lockup_${k}_q"]
            [$latch findITerm Q] connect $net
            incr lockups
        }
        [$flop findITerm SI] connect $net
        set net [output_net $flop]
        set previous $flop
    }

    # The port's tie cell gives way to a gate from the last flop, held low
    # by scan_en so that scan_out stays 0 in functional mode, as before.
    set out_port [$block findBTerm "scan_out\[$k\]"]
    set out_net  [$out_port getNet]
    foreach iterm [$out_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    lassign [centre_of $previous] x y
    set gate [new_cell $scan_out_gate "scan_out_gate_$k" $x $y]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    [$gate findITerm Y] connect $out_net

    lappend report [format "%-6d %6d  %-8s %s .. %s" $k [llength $chain] \
        [lsort -unique [lmap flop $chain {set domain($flop)}]] \
        [[lindex $chain 0] getName] [$previous getName]]
}

# --------------------------------------------------------------------------
# scan_en tree
# --------------------------------------------------------------------------

set enable_net [[$block findBTerm scan_en] getNet]
set sinks {}
foreach iterm [$enable_net getITerms] {
    lappend sinks $iterm
    $iterm disconnect
}
foreach flop $flops {
    lappend sinks [$flop findITerm SE]
}

set level 0
while {[llength $sinks] > $scan_fanout} {
    set ranked [lmap pin $sinks {
        lassign [centre_of [$pin getInst]] x y
        list [snake_key $x $y] $x $y $pin
    }]
    set ranked [lsort -real -index 0 $ranked]
    set next {}
    for {set group 0} {$group * $scan_fanout < [llength $ranked]} {incr group} {
        set members [lrange $ranked [expr {$group * $scan_fanout}] [expr {($group + 1) * $scan_fanout - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 1}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 2}]] / [llength $members]}]
        set buffer [new_cell $scan_buffer "scan_en_buffer_${level}_$group" $x $y]
        set net [new_net "scan_en_${level}_$group"]
        [$buffer findITerm Y] connect $net
        foreach item $members {
            [lindex $item 3] connect $net
        }
        lappend next [$buffer findITerm A]
    }
    set sinks $next
    incr level
}
foreach pin $sinks {
    $pin connect $enable_net
}

set first_stages [llength [lsearch -all [lmap flop $flops {set first_stage($flop)}] 1]]
puts "Scan: $total flops in $scan_chains chains, $lockups lockup latches,\
      $first_stages synchronizer first stages off the chain ends, scan_en tree of $level levels"
set out [open $::env(FLOW_OUT)/scan_chains.rpt w]
puts $out "chain  length  domains  first .. last"
puts $out [join $report \n]
close $out
