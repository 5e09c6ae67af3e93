# ==========================================================================
# port_buffers.tcl
# A buffer between each switching port and its logic
# ==========================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set port_buffer [$db findMaster $port_buffer_cell]

proc is_repeater {iterm} {
    regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]
}

# Ports that meet logic directly get a buffer of their own at the pin: an
# input drives all its loads through it, an output is driven by it.
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $clock_ports} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue

    if {[$bterm getIoType] eq "INPUT"} {
        if {[llength $iterms] == 1 && [is_repeater [lindex $iterms 0]]} continue
    } else {
        set drivers [lmap iterm $iterms {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $iterms] == 1 && [llength $drivers] == 1 && [is_repeater [lindex $drivers 0]]} continue
    }

    set name   [string map {[ _ ] ""} [$bterm getName]]
    set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$name"]
    set inner  [odb::dbNet_create $block "port_net_$name"]
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        # The port keeps its own net, so no inner net carries the port's
        # name into the netlist; the driver and any loads move behind the
        # buffer.
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    incr added
}
puts "Port buffers: $added added"
