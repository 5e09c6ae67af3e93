# ==========================================================================
# ir_estimate.tcl
# Static IR drop of both rails on a placed grade layout
# ==========================================================================

set db_file $::env(IR_DB)
set out_dir $::env(FLOW_OUT)
if {![file exists $db_file]} {
    error "no database $db_file"
}

source [file join [file dirname [file normalize [info script]]] .. flow corners.tcl]

# Feed points of the grade's sign-off, unless another file is named
if {[info exists ::env(IR_SOURCES)] && $::env(IR_SOURCES) ne ""} {
    set sources $::env(IR_SOURCES)
} else {
    set sources $project_dir/signoff/drawknife_fast.toml
}

# Every net but the clocks toggles this often per clk cycle, register
# outputs and macro pins alike; the clocks toggle twice.
set data_activity 0.2

# Each feed point is a square as wide as an M9 strap.
set source_size $mesh_width

file mkdir $out_dir
file delete $out_dir/ir_estimate.rpt $out_dir/VDD.errors.rpt $out_dir/VSS.errors.rpt

# --------------------------------------------------------------------------
# Design, constraints and power
# --------------------------------------------------------------------------

read_db $db_file
read_sdc $func_sdc
source $flow_dir/rc.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set_power_activity -global -activity $data_activity
report_power -corner ss > $out_dir/power.rpt

# Supply of the SS corner, from the operating conditions of the first
# slow library
set supply ""
set libraries [sta::liberty_library_iterator]
while {[$libraries has_next]} {
    set library [$libraries next]
    if {[$library filename] eq [lindex $slow_libs 0]} {
        set supply [[$library default_operating_conditions] voltage]
    }
}
$libraries finish
if {$supply eq ""} {
    error "no operating conditions in [lindex $slow_libs 0]"
}

# --------------------------------------------------------------------------
# Feed points
# --------------------------------------------------------------------------

set file [open $sources]
set text [read $file]
close $file

# The solver takes any point near the net as a source without a word, even
# one off its straps, so each feed point must lie on an M9 strap of its rail.
proc on_strap {net x y} {
    global block dbu
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax]
                && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}

# Each rail's list under [power], taken to its closing bracket; anything
# in it but points is an error.
foreach net {VDD VSS} {
    if {![regexp -indices -line "^sources\\.$net\\s*=\\s*(\\\[)" $text -> open_at]} {
        error "no sources.$net in $sources"
    }
    set depth 0
    for {set at [lindex $open_at 0]} {$at < [string length $text]} {incr at} {
        switch -- [string index $text $at] {
            "\[" { incr depth }
            "\]" { if {[incr depth -1] == 0} break }
        }
    }
    set list [string range $text [lindex $open_at 0] $at]
    set point_pattern {\["(\w+)",\s*(-?[0-9.]+),\s*(-?[0-9.]+)\]}
    set points [regexp -all -inline $point_pattern $list]
    regsub -all $point_pattern $list {} rest
    if {[string trim $rest "\[\], \n\t"] ne ""} {
        error "sources.$net in $sources holds more than points: [string trim $rest "\[\], \n\t"]"
    }
    if {![llength $points]} {
        error "no feed points in sources.$net of $sources"
    }
    set vsrc [open $out_dir/$net.vsrc w]
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    foreach {match layer x y} $points {
        if {$layer ne "M9" || ![on_strap $net $x $y]} {
            error "feed point $layer ($x $y) of $net lies on no M9 strap of $net"
        }
        puts $vsrc "$x, $y, $source_size, $volts"
    }
    close $vsrc
    puts "IR estimate: $net fed at [expr {[llength $points] / 4}] points"
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# Grouped by name as the floorplan places them: overlays, the other large
# banks (AV1) and the small ones (HEVC).
set groups {av1 {} overlay {} hevc {}}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {$master eq "fakeram7_64x256" && [string match *u_overlay* $name]} {
        dict lappend groups overlay $name
    } elseif {$master eq "fakeram7_64x256"} {
        dict lappend groups av1 $name
    } elseif {$master eq "fakeram7_64x28"} {
        dict lappend groups hevc $name
    }
}
dict for {group names} $groups {
    if {![llength $names]} {
        error "no $group macro in $db_file"
    }
    dict set groups $group [lsort -dictionary $names]
}

# --------------------------------------------------------------------------
# Static drop per rail
# --------------------------------------------------------------------------

# The drop at each instance pin, from the solver's voltage file, in mV
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner ss -vsrc $out_dir/$net.vsrc \
        -voltage_file $out_dir/$net.voltage.csv -error_file $out_dir/$net.errors.rpt
    if {[file exists $out_dir/$net.errors.rpt] && [file size $out_dir/$net.errors.rpt] > 0} {
        error "$net is not in one piece; see $out_dir/$net.errors.rpt"
    }
    set file [open $out_dir/$net.voltage.csv]
    gets $file header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        error "$net.voltage.csv starts with an unknown header: $header"
    }
    set reference [expr {$net eq "VDD" ? $supply : 0.0}]
    set worst($net) {-1 "" 0 0}
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            error "$net.voltage.csv: unparsed line $line"
        }
        lassign $fields name terminal layer x y volts
        set drop [expr {abs($volts - $reference) * 1000}]
        if {![info exists pin_drop($net,$name)] || $drop > $pin_drop($net,$name)} {
            set pin_drop($net,$name) $drop
        }
        if {$drop > [lindex $worst($net) 0]} {
            set worst($net) [list $drop $name $x $y]
        }
    }
    close $file
    if {[lindex $worst($net) 0] < 0} {
        error "$net.voltage.csv holds no instance pin"
    }
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set titles {av1 "AV1 banks" overlay "overlays" hevc "HEVC banks"}
set lines {}
lappend lines "Static IR estimate of [file normalize $db_file]" \
    "vectorless: activity $data_activity per clk cycle on every net but the clocks, SS corner at [format %.3f $supply] V" \
    "fed at the M9 points of sources.VDD and sources.VSS in [file tail $sources], each a $source_size um square" \
    "cell and macro power at SS in power.rpt; a macro's drop is that of its supply pin" \
    "for comparing grids on one placement; the sign-off's figure is judged on its own workload and corner" \
    "" [format "%-44s %12s %12s %9s %9s" "" "VDD mV" "VSS mV" "VDD %" "VSS %"]
proc row {label vdd vss} {
    global supply
    format "%-44s %12.2f %12.2f %9.2f %9.2f" $label $vdd $vss \
        [expr {$vdd / ($supply * 10)}] [expr {$vss / ($supply * 10)}]
}
lappend lines [row "whole block" [lindex $worst(VDD) 0] [lindex $worst(VSS) 0]]
dict for {group names} $groups {
    set vdd 0
    set vss 0
    foreach name $names {
        foreach net {VDD VSS} {
            if {![info exists pin_drop($net,$name)]} {
                error "no $net voltage for macro $name"
            }
        }
        set vdd [expr {max($vdd, $pin_drop(VDD,$name))}]
        set vss [expr {max($vss, $pin_drop(VSS,$name))}]
    }
    lappend lines [row "[dict get $titles $group], worst" $vdd $vss]
}
lappend lines ""
foreach net {VDD VSS} {
    lassign $worst($net) drop name x y
    lappend lines [format "worst %s drop %.2f mV at %s (%s %s)" $net $drop [string map {\\ ""} $name] $x $y]
}
lappend lines ""
dict for {group names} $groups {
    foreach name $names {
        lappend lines [row [string map {\\ ""} $name] $pin_drop(VDD,$name) $pin_drop(VSS,$name)]
    }
}

set report [open $out_dir/ir_estimate.rpt w]
puts $report [join $lines \n]
close $report
