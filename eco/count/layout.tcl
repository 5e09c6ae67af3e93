# ==========================================================================
# layout.tcl
# Release 1.1 count logic put into 1.0's routed layout
# ==========================================================================

source [file join [file dirname [info script]] .. .. flow corners.tcl]

set in_dir  $::env(FLOW_IN)
set out_dir $::env(FLOW_OUT)

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

# A 1.0 net that the new logic taps gets a buffer of its own at its driver
# where its setup slack is short or the new loads are many, so that the old
# path keeps its timing.
set isolate_slack     50
set isolate_fanout    4
set isolate_reach     25
set isolate_cell      BUFx2_ASAP7_75t_R

# res_ready starts the new result path at its port buffer, where an
# isolation buffer would cost the new path more than its two loads cost
# the old one.
set direct_taps       {port:res_ready}

# New flops join the clock leaves and scan_en nets near them, each leaf up
# to the fanout that keeps its slew near 1.0's; the rest get leaves of
# their own.
set leaf_fanout_max   {BUFx4_ASAP7_75t_L 16 default 18}
set leaf_reach        20
set new_leaf_fanout   10
set enable_fanout_max 32

# The flow reads setup about 7 ps better than sign-off did on 1.0, so the
# new logic aims at 15 ps.
set setup_target      15
set hold_target       5

# 1.0 paths under this setup slack keep their wires in the detailed route.
set guard_slack       20

set filler_cells      {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
                       FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set route_layers      {M2 M7}
set rcx_rules         $platform_dir/rcx_patterns.rules

# --------------------------------------------------------------------------
# Load and extract
# --------------------------------------------------------------------------

read_db $in_dir/drawknife.odb
set ::clock_tree_built 1
source $flow_dir/modes.tcl
source $flow_dir/rc.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/before.spef
read_spef  $out_dir/before.spef
source $flow_dir/modes.tcl
read_spef  $out_dir/before.spef

set scenes {ss ff shift_ss shift_ff}
set slack_before {}
foreach scene $scenes {
    dict set slack_before $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# 1.0 nets on paths with little setup slack, which the detailed route is
# to leave where they lie: its detours otherwise slowed 1.0's worst path.
set critical_nets {}
foreach path [find_timing_paths -path_delay max -scenes ss -slack_max $guard_slack \
                  -group_path_count 10000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net ne ""} { dict set critical_nets [get_full_name $net] 1 }
    }
}
set critical_nets [dict keys $critical_nets]

source $::env(COUNT_CONES)
source $::env(COUNT_HOOKS)

# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr count }
    }
    return $count
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no cell $name in the layout" }
    return $inst
}

# Pins and places of each signal net's cells, to find the nets whose wires
# the change has made stale.
proc pin_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc stale_wires {before} {
    global block
    set stale {}
    dict for {name pins} [pin_signatures] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend stale $name
    }
    return $stale
}

# Snake over vertical strips, as the chains were stitched.
proc snake_key {point} {
    global block scan_strip
    set core  [$block getCoreArea]
    set width [expr {$scan_strip * [$block getDefUnits]}]
    lassign $point x y
    set strip [expr {int(($x - [$core xMin]) / $width)}]
    set along [expr {$strip % 2 ? [$core yMax] - $y : $y - [$core yMin]}]
    expr {$strip * 1e9 + $along}
}

# --------------------------------------------------------------------------
# Edit session
# --------------------------------------------------------------------------

remove_fillers
set old_status {}
set old_master {}
set old_place  {}
foreach inst [$block getInsts] {
    dict set old_status [$inst getName] [$inst getPlacementStatus]
    dict set old_master [$inst getName] [[$inst getMaster] getName]
    dict set old_place  [$inst getName] [$inst getLocation]
}
set signatures_before [pin_signatures]
global_route -start_incremental

# --------------------------------------------------------------------------
# Cone inputs on 1.0 nets
# --------------------------------------------------------------------------

set new_loads {}
foreach cell $count_cells {
    foreach {pin net} [lindex $cell 2] {
        if {[regexp {^(register|port):} $net]} { dict incr new_loads $net }
    }
}

# A port's logic hangs behind its input buffer.
proc boundary_pin {key} {
    global block
    if {[regexp {^register:(.*):(\w+)$} $key -> name pin]} {
        return [[find_inst $name] findITerm $pin]
    }
    regexp {^port:(.*)$} $key -> name
    set net [[$block findBTerm $name] getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        return [[[lindex $iterms 0] getInst] findITerm Y]
    }
    error "port $name has no input buffer"
}

# The new loads join the 1.0 nets for now; whether a net gets a buffer of
# its own is decided once the new cells are placed.
set boundary {}
set boundary_slack {}
set added {}
dict for {key count} $new_loads {
    set pin  [boundary_pin $key]
    set path "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    dict set boundary $key [$pin getNet]
    dict set boundary_slack $key [get_property [get_pins -quiet $path] slack_max]
}

proc isolate {net loads name reason} {
    global block db isolate_cell added
    set driver [driver_of $net]
    set buffer [odb::dbInst_create $block [$db findMaster $isolate_cell] $name]
    set output [odb::dbNet_create $block ${name}_net]
    lassign [centre_of [$driver getInst]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    dict set added $name [list $isolate_cell "$reason [$net getName]"]
    return $buffer
}

# --------------------------------------------------------------------------
# New cells and flops
# --------------------------------------------------------------------------

proc count_net {name} {
    global block boundary
    if {[dict exists $boundary $name]} {
        return [dict get $boundary $name]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

set movable {}
foreach cell $count_cells {
    lassign $cell name master pins group
    if {[$block findInst $name] ne "NULL"} { error "cell $name exists already" }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [count_net $net]
    }
    lappend movable $inst
    dict set added $name [list $master $group]
}

# New flops are scan flops from the start, swapped as in the floorplan,
# under their synthesized names.
set new_flops {}
set sibling {}
foreach flop $count_flops {
    lassign $flop name master data output clock group
    regexp {^(\w+?)_ASAP7_75t_(\w+)$} $master -> base vt
    set twin [dict get $scan_swap $base]_ASAP7_75t_$vt
    set inst [odb::dbInst_create $block [$db findMaster $twin] [escaped $name]]
    if {$inst eq "NULL"} { error "flop $name exists already" }
    [$inst findITerm D]  connect [count_net $data]
    [$inst findITerm QN] connect [count_net $output]
    lappend movable $inst
    lappend new_flops [list $inst $clock $group]
    dict set sibling $inst $name
    dict set added [$inst getName] [list $twin $group]
}

# --------------------------------------------------------------------------
# Changed registers and dead logic
# --------------------------------------------------------------------------

set dead_roots {}
foreach item $count_reconnect {
    lassign $item name pin net group
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [count_net $net]
    set reason [expr {$group eq "APB ID read" ? "read the 1.0 ID" : "held the bit at 0"}]
    lappend dead_roots [list $old "next-state logic of $name, which $reason; no load left"]
}

# Cells whose every output lost its last load go, and their inputs are
# looked at in turn; registers, clock cells and port buffers stay.
set removed {}
set nets_removed 0
while {[llength $dead_roots]} {
    lassign [lindex $dead_roots 0] net reason
    set dead_roots [lrange $dead_roots 1 end]
    if {$net eq "NULL" || [load_count $net]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || [string match *dbBTerm $driver]} continue
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(A|O|N|X|INV|BUF|MAJ|FA|HA|TIE)} $master] || [string match *ICG* $master]} continue
    set inputs {}
    set loaded 0
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$iterm isOutputSignal]} {
            if {[load_count $pin_net]} { set loaded 1 }
        } else {
            if {[llength [$pin_net getBTerms]]} { set loaded 1 }
            lappend inputs $pin_net
        }
    }
    if {$loaded} continue
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
    lappend removed [list [$inst getName] $master $reason]
    odb::dbInst_destroy $inst
    foreach output $outputs {
        if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
            odb::dbNet_destroy $output
            incr nets_removed
        }
    }
    foreach input $inputs {
        lappend dead_roots [list $input $reason]
    }
}
puts "Count ECO: [llength $movable] cells and flops added, [llength $removed] dead cells removed"

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# New registers start beside the 1.0 register of the same bit: the running
# count by the accumulator's total, the captured count by result_cost, and
# entry_count by the cost bits of the same entry.
proc sibling_of {name} {
    if {[regexp {^(g_lane\[\d\]\.u_lane\.u_accumulator\.)count\[(\d+)\]} $name -> prefix bit]} {
        return "${prefix}total\[$bit\]\$_DFFE_PP_"
    }
    if {[regexp {^(g_lane\[\d\]\.u_lane\.u_accumulator\.)result_count\[(\d+)\]} $name -> prefix bit]} {
        return "${prefix}result_cost\[$bit\]\$_DFF_P_"
    }
    if {[regexp {^u_merge\.entry_count\[(\d+)\]} $name -> index]} {
        return "u_merge.entry\[[expr {$index / 16 * 46 + $index % 16}]\]\$_DFFE_PP_"
    }
    error "no 1.0 register to place $name by"
}

# Each new logic cell goes to the mean of the pins it is wired to, 1.0
# cells and new registers held where they stand: a few sweeps settle
# chains of new cells between them. A 1.0 net pulls only from its driver,
# whatever its old loads.
set is_new {}
foreach inst $movable { dict set is_new $inst 1 }
array set place {}
array set partners {}
set die [$block getDieArea]
set die_centre [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
foreach inst $movable {
    set partners($inst) {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set others {}
        set driver [driver_of $net]
        set new_net [string match count_eco_* [$net getName]]
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[dict exists $is_new $other_inst]} {
                lappend others [list move $other_inst]
            } elseif {$new_net || $other eq $driver} {
                lappend others [list fixed [centre_of $other_inst]]
            }
        }
        if {[llength $others]} {
            lappend partners($inst) [list [expr {1.0 / [llength $others]}] $others]
        }
    }
    set fixed [lmap item [concat {*}[lmap item $partners($inst) {lindex $item 1}]] {
        expr {[lindex $item 0] eq "fixed" ? [lindex $item 1] : [continue]}
    }]
    set place($inst) $die_centre
    if {[dict exists $sibling $inst]} {
        set place($inst) [centre_of [find_inst [sibling_of [dict get $sibling $inst]]]]
    } elseif {[llength $fixed]} {
        set place($inst) [list [expr {[tcl::mathop::+ {*}[lmap point $fixed {lindex $point 0}]] / [llength $fixed]}] \
                               [expr {[tcl::mathop::+ {*}[lmap point $fixed {lindex $point 1}]] / [llength $fixed]}]]
    }
}
for {set sweep 0} {$sweep < 40} {incr sweep} {
    foreach inst $movable {
        if {[dict exists $sibling $inst]} continue
        set sum_x 0.0
        set sum_y 0.0
        set weights 0.0
        foreach item $partners($inst) {
            lassign $item weight others
            foreach other $others {
                lassign $other kind where
                set point [expr {$kind eq "move" ? $place($where) : $where}]
                set sum_x [expr {$sum_x + $weight * [lindex $point 0]}]
                set sum_y [expr {$sum_y + $weight * [lindex $point 1]}]
                set weights [expr {$weights + $weight}]
            }
        }
        if {$weights > 0} {
            set place($inst) [list [expr {$sum_x / $weights}] [expr {$sum_y / $weights}]]
        }
    }
}
foreach inst $movable {
    lassign $place($inst) x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# Every 1.0 cell is locked while the new ones are legalized.
proc hold_old_cells {lock} {
    global block old_status
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $old_status $name]} continue
        $inst setPlacementStatus [expr {$lock ? "LOCKED" : [dict get $old_status $name]}]
    }
}
hold_old_cells 1
detailed_placement
hold_old_cells 0
source $flow_dir/supplies.tcl


# --------------------------------------------------------------------------
# Isolation of the tapped 1.0 nets
# --------------------------------------------------------------------------

set isolated {}
dict for {key net} $boundary {
    set loads {}
    set reach 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![dict exists $is_new [$iterm getInst]]} continue
        lappend loads $iterm
        set reach [expr {max($reach, [distance [centre_of [[driver_of $net] getInst]] [centre_of [$iterm getInst]]])}]
    }
    set slack [dict get $boundary_slack $key]
    set reach [expr {$reach / double([$block getDefUnits])}]
    if {$key in $direct_taps} continue
    if {$slack ne "" && $slack >= $isolate_slack && [llength $loads] <= $isolate_fanout && $reach <= $isolate_reach} continue
    set buffer [isolate $net $loads count_eco_isolate_[llength $isolated] "isolation of"]
    lappend isolated [list $buffer $key [llength $loads] $slack $reach]
}

# --------------------------------------------------------------------------
# Clocks of the new flops
# --------------------------------------------------------------------------

# Leaves of the ungated clk tree: buffer nets from the port down whose
# loads include register clock pins.
proc register_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
            && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks [$iterm getInst]
        }
    }
    return $sinks
}

set free_leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [register_sinks $net]]} { lappend free_leaves $net }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL"} { lappend nets $output }
        }
    }
}

# The leaf whose registers lie nearest the new flop, while it has room
# and lies within reach.
set leaf_use {}
set leaf_points {}
foreach net $free_leaves {
    dict set leaf_points $net [lmap sink [register_sinks $net] {centre_of $sink}]
}
proc nearest_leaf {point room} {
    global leaf_use leaf_fanout_max leaf_points leaf_reach block
    set reach [expr {$room ? $leaf_reach * [$block getDefUnits] : 1e18}]
    set best NULL
    set best_distance $reach
    dict for {net sinks} $leaf_points {
        set count  [expr {[dict exists $leaf_use $net] ? [llength [dict get $leaf_use $net]] : 0}]
        set driver [[driver_of $net] getInst]
        if {$room && [distance $point [centre_of $driver]] > $reach} continue
        set master [$driver getMaster]
        set limit  [expr {[dict exists $leaf_fanout_max [$master getName]] ?
                          [dict get $leaf_fanout_max [$master getName]] : [dict get $leaf_fanout_max default]}]
        if {$room && [llength $sinks] + $count >= $limit} continue
        foreach sink $sinks {
            set gap [distance $point $sink]
            if {$gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
    }
    return $best
}

proc clock_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

proc centroid {insts} {
    set points [lmap inst $insts {centre_of $inst}]
    list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
         [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
}

set free_flops {}
set gate_flops {}
foreach item $new_flops {
    lassign $item inst clock group
    if {[lindex $clock 0] eq "port"} {
        lappend free_flops $inst
    } else {
        dict lappend gate_flops [lindex $clock 1] $inst
    }
}

set waiting {}
foreach inst $free_flops {
    set leaf [nearest_leaf [centre_of $inst] 1]
    if {$leaf eq "NULL"} {
        lappend waiting $inst
        continue
    }
    [$inst findITerm CLK] connect $leaf
    dict lappend leaf_use $leaf $inst
}

# Flops that no leaf near them can take get a new leaf, a copy of the
# nearest leaf's buffer on the same parent net, so their latency follows it.
set clock_cells {}
while {[llength $waiting]} {
    set seed   [lindex $waiting 0]
    set point  [centre_of $seed]
    set model  [[driver_of [nearest_leaf $point 0]] getInst]
    set reach  [expr {$leaf_reach * [$block getDefUnits]}]
    set ranked [lsort -integer -index 0 [lmap inst $waiting {list [distance $point [centre_of $inst]] $inst}]]
    set members {}
    set waiting {}
    foreach item $ranked {
        lassign $item gap inst
        if {[llength $members] < $new_leaf_fanout && $gap <= $reach} {
            lappend members $inst
        } else {
            lappend waiting $inst
        }
    }

    set index  [llength $clock_cells]
    set buffer [odb::dbInst_create $block [$model getMaster] count_eco_clock_leaf_$index]
    set net    [clock_net count_eco_clock_$index]
    [$buffer findITerm A] connect [[$model findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    lassign [centroid $members] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach inst $members {
        [$inst findITerm CLK] connect $net
    }
    dict set leaf_use $net $members
    lappend clock_cells $buffer
    dict set added [$buffer getName] [list [[$model getMaster] getName] "clock leaf, copy of [$model getName]"]
}

# Each lane's captured count takes copies of its result gate, on the gate's
# own clock, enable and scan_en nets, as the tree builder copied the gates;
# the 1.0 registers on the gate keep their load. The flops are split by
# place into groups of a new leaf's fanout.
set gate_groups {}
dict for {gate flops} $gate_flops {
    set groups [expr {([llength $flops] + $new_leaf_fanout - 1) / $new_leaf_fanout}]
    set size   [expr {([llength $flops] + $groups - 1) / $groups}]
    set ranked [lmap item [lsort -real -index 0 [lmap inst $flops {list [snake_key [centre_of $inst]] $inst}]] {
        lindex $item 1
    }]
    for {set start 0} {$start < [llength $ranked]} {incr start $size} {
        lappend gate_groups [list $gate [lrange $ranked $start [expr {$start + $size - 1}]]]
    }
}
foreach item $gate_groups {
    lassign $item gate flops
    set model  [find_inst $gate]
    set index  [llength $clock_cells]
    set copy   [odb::dbInst_create $block [$model getMaster] count_eco_clock_gate_$index]
    foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$model findITerm $pin] getNet]
    }
    set net [clock_net count_eco_gated_clock_$index]
    [$copy findITerm GCLK] connect $net
    lassign [centroid $flops] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach inst $flops {
        [$inst findITerm CLK] connect $net
    }
    dict set leaf_use $net $flops
    lappend clock_cells $copy
    dict set added [$copy getName] [list [[$model getMaster] getName] "clock gate, copy of [$model getName]"]
}

hold_old_cells 1
detailed_placement
hold_old_cells 0
source $flow_dir/supplies.tcl

# --------------------------------------------------------------------------
# Scan enable
# --------------------------------------------------------------------------

set enable_sinks {}
set enable_fanout {}
foreach inst [$block getInsts] {
    if {![dict exists $old_status [$inst getName]]} continue
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} continue
    lappend enable_sinks [list [centre_of $inst] $net]
    dict incr enable_fanout $net
}
set enable_use {}
foreach item $new_flops {
    set inst  [lindex $item 0]
    set point [centre_of $inst]
    set best NULL
    set best_distance 1e18
    foreach sink $enable_sinks {
        lassign $sink where net
        if {[dict get $enable_fanout $net] >= $enable_fanout_max} continue
        set gap [distance $point $where]
        if {$gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq "NULL"} { error "no scan_en net with room for [$inst getName]" }
    [$inst findITerm SE] connect $best
    dict incr enable_use [$best getName]
    dict incr enable_fanout $best
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# The next scan input after a net, through any repeaters on the link.
proc scan_successor {net} {
    set found {}
    set inverters 0
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] current inverted
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")
                || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
                lappend found [list $iterm $inverted]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output [expr {$inverted + [string match INV* $master]}]]
                }
            }
        }
    }
    if {[llength $found] != 1} { error "scan link from [$net getName] reaches [llength $found] scan inputs" }
    return [lindex $found 0]
}

# Each chain as its links: driving cell, scan input pin, inverters between.
proc trace_chain {k} {
    global block
    set links {}
    set driver NULL
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    while 1 {
        lassign [scan_successor $net] iterm inverted
        lappend links [list $driver $iterm $inverted]
        set inst [$iterm getInst]
        if {[string match scan_out_gate_* [$inst getName]]} break
        set output [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]
        set net    [[$inst findITerm $output] getNet]
        set driver $inst
    }
    return $links
}

proc chain_flops {links} {
    set flops {}
    foreach link $links {
        set inst [[lindex $link 1] getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

# Every flop's QN inverts, and so does each inverter on a link.
proc inversions {links} {
    set count [llength [chain_flops $links]]
    foreach link $links { incr count [lindex $link 2] }
    return $count
}

set chains {}
set scan_buffers {}
set total [llength $new_flops]
for {set k 0} {$k < $scan_chains} {incr k} {
    set links [trace_chain $k]
    lappend chains $links
    incr total [llength [chain_flops $links]]
}

# Every chain ends at the total's share, so the new flops go where the
# chains are short; they are shared out in the order of the stitch's snake.
set ranked [lsort -real -index 0 [lmap item $new_flops {
    list [snake_key [centre_of [lindex $item 0]]] [lindex $item 0]
}]]
set order [lmap item $ranked {lindex $item 1}]
set start 0
set chain_report {}
for {set k 0} {$k < $scan_chains} {incr k} {
    set links  [lindex $chains $k]
    set length [llength [chain_flops $links]]
    set target [expr {$total / $scan_chains + ($k < $total % $scan_chains)}]
    set share  [expr {$target - $length}]
    set group  [lrange $order $start [expr {$start + $share - 1}]]
    incr start $share

    # Only links after a lockup latch, in the clk part of the chain.
    set first 0
    for {set index 0} {$index < [llength $links]} {incr index} {
        set driver [lindex $links $index 0]
        if {$driver ne "NULL" && [string match DLL* [[$driver getMaster] getName]]} { set first $index }
    }
    if {$first == 0} { set first 1 }

    # The link that the group lengthens least, in either order.
    set best {}
    set best_cost 1e18
    for {set index $first} {$index < [llength $links]} {incr index} {
        lassign [lindex $links $index] driver iterm
        set from [centre_of $driver]
        set to   [centre_of [$iterm getInst]]
        foreach candidate [list $group [lreverse $group]] {
            set cost [expr {[distance $from [centre_of [lindex $candidate 0]]]
                            + [distance [centre_of [lindex $candidate end]] $to]}]
            if {$cost < $best_cost} {
                set best [list $index $candidate]
                set best_cost $cost
            }
        }
    }
    # The 1.0 net drives the link to the group through a buffer of its own,
    # so the long wire loads no 1.0 flop.
    lassign $best index group
    set iterm [lindex $links $index 1]
    set net   [$iterm getNet]
    set first [lindex $group 0]
    set buffer [isolate $net [list] count_eco_scan_link_$k "scan link from"]
    set net   [[$buffer findITerm Y] getNet]
    lappend scan_buffers $buffer
    foreach flop $group {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }
    $iterm disconnect
    $iterm connect $net

    set inversions_before [inversions $links]
    set links [trace_chain $k]
    lset chains $k $links
    set inversions [inversions $links]
    lappend chain_report [list $k $length [llength [chain_flops $links]] [llength $group] $index \
        $inversions_before $inversions]
}
if {$start != [llength $order]} { error "scan: [llength $order] new flops, $start shared out" }

# --------------------------------------------------------------------------
# Global route of the change
# --------------------------------------------------------------------------

set stale [stale_wires $signatures_before]
global_route -end_incremental

estimate_parasitics -global_routing
source $flow_dir/modes.tcl
estimate_parasitics -global_routing
source $flow_dir/report_scenes.tcl
file rename -force $out_dir/scenes.rpt $out_dir/scenes_global_route.rpt

# --------------------------------------------------------------------------
# Repair of the new logic
# --------------------------------------------------------------------------

# 1.0 cells and nets and the new clock cells are left alone, so that no
# repair rebuilds 1.0 logic behind new cells; the 1.0 cells stay locked,
# so the repair places only its own.
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getSigType] eq "SIGNAL" && [string match count_eco_* [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $old_status [$inst getName]] || $inst in $clock_cells} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}

set signatures_repair [pin_signatures]
global_route -start_incremental
hold_old_cells 1
repair_limits
set_repair_price
repair_timing -setup -setup_margin $setup_target -skip_placing_again
repair_timing -hold -hold_margin $hold_target -hold_missed_only -skip_placing_again
detailed_placement
hold_old_cells 0
source $flow_dir/supplies.tcl

foreach net $held_nets { $net setDoNotTouch 0 }
foreach inst $held_cells { $inst setDoNotTouch 0 }
set stale [lsort -unique [concat $stale [stale_wires $signatures_repair]]]
global_route -end_incremental
write_db $out_dir/1_placed.odb

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

set critical_nets [lmap name $critical_nets {expr {[$block findNet $name] ne "NULL" ? $name : [continue]}}]
detailed_route -output_drc $out_dir/drc.rpt \
    -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers 1] \
    {*}[route_guard_options $critical_nets] -verbose 1
set antennas [check_antennas -report_file $out_dir/antennas.rpt]
write_db $out_dir/2_routed.odb

# --------------------------------------------------------------------------
# Fillers
# --------------------------------------------------------------------------

filler_placement $filler_cells
source $flow_dir/supplies.tcl
check_placement -verbose

# --------------------------------------------------------------------------
# Save, then extract
# --------------------------------------------------------------------------

write_db  $out_dir/drawknife.odb
write_def $out_dir/drawknife.def

extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/drawknife.spef
read_spef  $out_dir/drawknife.spef
source $flow_dir/modes.tcl
read_spef  $out_dir/drawknife.spef

source $flow_dir/report_routing.tcl
source $flow_dir/report_scenes.tcl
source $flow_dir/report_clocks.tcl
source $flow_dir/report_paths.tcl

# --------------------------------------------------------------------------
# Scan chain report
# --------------------------------------------------------------------------

# Clock port of a register, through the tree's buffers and clock gates.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return none }
        if {[string match *dbBTerm $driver]} { return [$driver getName] }
        set cell [$driver getInst]
        set pin  [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        set net  [[$cell findITerm $pin] getNet]
    }
}

set file [open $out_dir/scan_chains.rpt w]
puts $file "chain  length  domains  first .. last"
for {set k 0} {$k < $scan_chains} {incr k} {
    set flops [chain_flops [trace_chain $k]]
    set domains [lsort -unique [lmap flop $flops {clock_port $flop}]]
    puts $file [format "%-6d %6d  %-8s %s .. %s" $k [llength $flops] $domains \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $file

# --------------------------------------------------------------------------
# ECO report
# --------------------------------------------------------------------------

# 1.0 cells that moved or changed master, which the locks and holds should
# have kept at none
set moved 0
set resized 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_master $name]} continue
    incr kept
    if {[$inst getLocation] ne [dict get $old_place $name]} { incr moved }
    if {[[$inst getMaster] getName] ne [dict get $old_master $name]} { incr resized }
}
set gone [expr {[dict size $old_master] - $kept - [llength $removed]}]

# Cells that the repairs added carry their own names; they count as added,
# and copied cells that the repair rebuilt count as removed by it.
set file [open $out_dir/eco_cells.rpt w]
set rebuilt 0
dict for {name item} $added {
    if {[$block findInst $name] eq "NULL"} {
        dict unset added $name
        incr rebuilt
    }
}
set repair_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_status $name] || [dict exists $added $name]} continue
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set added $name [list [[$inst getMaster] getName] "repair of the new logic"]
}

puts $file "Count ECO on the 1.0 routed layout"
puts $file ""
puts $file [format "%-36s %8d" "cells added" [dict size $added]]
puts $file [format "%-36s %8d" "  new registers" [llength $new_flops]]
puts $file [format "%-36s %8d" "  copied logic cells" [llength $count_cells]]
puts $file [format "%-36s %8d" "  isolation buffers" [llength $isolated]]
puts $file [format "%-36s %8d" "  clock leaves and gate copies" [llength $clock_cells]]
puts $file [format "%-36s %8d" "  scan link buffers" [llength $scan_buffers]]
puts $file [format "%-36s %8d" "  repair cells" [expr {[dict size $added] + $rebuilt - [llength $new_flops] - [llength $count_cells]
                                                        - [llength $isolated] - [llength $clock_cells] - [llength $scan_buffers]}]]
puts $file [format "%-36s %8d" "  less copied cells that it rebuilt" $rebuilt]
puts $file [format "%-36s %8d" "cells removed" [llength $removed]]
puts $file [format "%-36s %8d" "nets removed" $nets_removed]
puts $file [format "%-36s %8d" "1.0 cells moved" $moved]
puts $file [format "%-36s %8d" "1.0 cells resized" $resized]
puts $file [format "%-36s %8d" "1.0 cells gone but the dead" $gone]
puts $file [format "%-36s %8d" "registers reconnected" [llength $count_reconnect]]
set old_nets 0
foreach name $stale {
    if {![string match count_eco_* $name] && [$block findNet $name] ne "NULL"} { incr old_nets }
}
puts $file [format "%-36s %8d" "nets rerouted" [llength $stale]]
puts $file [format "%-36s %8d" "  of them 1.0 nets" $old_nets]
puts $file ""

puts $file "Worst slack (ps), before and after"
puts $file [format "%-10s %10s %10s %10s %10s" scene "setup 1.0" "setup" "hold 1.0" "hold"]
foreach scene $scenes {
    lassign [dict get $slack_before $scene] setup hold
    puts $file [format "%-10s %10.1f %10.1f %10.1f %10.1f" $scene $setup \
        [worst_slack -max -scene $scene] $hold [worst_slack -min -scene $scene]]
}
puts $file ""

set new_pins [lmap item $new_flops {get_pins -quiet "[[lindex $item 0] getName]/D"}]
foreach item $count_reconnect { lappend new_pins [get_pins -quiet "[lindex $item 0]/D"] }
puts $file "Worst slack (ps) into the new and reconnected registers"
foreach scene $scenes {
    set setup [find_timing_paths -path_delay max -to $new_pins -scenes $scene -sort_by_slack]
    set hold  [find_timing_paths -path_delay min -to $new_pins -scenes $scene -sort_by_slack]
    puts $file [format "%-10s setup %8.1f  %s\n%-10s hold  %8.1f  %s" \
        $scene [sta::time_sta_ui [[lindex $setup 0] slack]] [get_full_name [[lindex $setup 0] endpoint]] \
        "" [sta::time_sta_ui [[lindex $hold 0] slack]] [get_full_name [[lindex $hold 0] endpoint]]]
}
puts $file ""

puts $file "Scan chains"
puts $file [format "%-6s %8s %8s %6s %6s %12s %12s  %s" chain "1.0" "1.1" added "link" \
    "inversions" "1.0 inv." polarity]
foreach row $chain_report {
    lassign $row k before after count index inversions_before inversions
    set polarity [expr {$inversions % 2 ? "inverting" : "true"}]
    set change   [expr {($inversions - $inversions_before) % 2 ? "changed" : "kept"}]
    puts $file [format "%-6d %8d %8d %6d %6d %12d %12d  %s (%s)" $k $before $after $count $index \
        $inversions $inversions_before $polarity $change]
}
puts $file ""

puts $file "Clock leaves that took new flops"
puts $file [format "%-40s %-22s %6s %6s %9s" net driver before after "slew ps"]
dict for {net flops} $leaf_use {
    set driver [[driver_of $net] getInst]
    set slew 0.0
    foreach sink [register_sinks $net] {
        set slew [expr {max($slew, [get_property [get_pins "[$sink getName]/CLK"] slew_max])}]
    }
    set count [llength [register_sinks $net]]
    puts $file [format "%-40s %-22s %6d %6d %9.1f" [$net getName] [[$driver getMaster] getName] \
        [expr {$count - [llength $flops]}] $count $slew]
}
puts $file ""

puts $file "scan_en nets that took new flops"
dict for {name count} $enable_use {
    puts $file [format "%-40s %4d new, %4d loads" $name $count [expr {[llength [[$block findNet $name] getITerms]] - 1}]]
}
puts $file ""

puts $file "Isolation buffers on 1.0 nets"
foreach item $isolated {
    lassign $item buffer key count slack reach
    puts $file [format "%-24s %-56s %4d loads, %6.1f um, slack %s" [$buffer getName] $key $count $reach $slack]
}
puts $file ""

puts $file "Cells removed"
foreach item $removed {
    lassign $item name master reason
    puts $file [format "%-24s %-24s %s" $name $master $reason]
}
puts $file ""

puts $file "Cells added"
dict for {name item} $added {
    lassign $item master group
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    puts $file [format "%-64s %-24s %9.3f %9.3f  %s" $name $master \
        [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}] $group]
}
close $file
