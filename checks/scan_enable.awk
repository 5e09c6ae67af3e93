# ==========================================================================
# scan_enable.awk
# Pins over their slew or capacitance limit with scan_en free
# ==========================================================================

# Usage: awk -f checks/scan_enable.awk scan_enable.rpt
# The report of eco/count/scan_enable_slew.tcl must hold one row for each
# shift corner, each with no pin over its limit.

BEGIN {
    split("shift_ss shift_ff", needed_scenes, " ")
    bad = 0
}

FNR == 1 {
    if ($1 != "scene") { print "scan enable: report has no header"; bad = 1 }
    next
}

{
    if (NF != 2 || $2 !~ /^[0-9]+$/) {
        print "scan enable: unparsed row: " $0
        bad = 1
        next
    }
    seen[$1]++
    if ($2 != 0) { print "scan enable: " $2 " pins over their limit in scene " $1; bad = 1 }
}

END {
    for (i in needed_scenes)
        if (seen[needed_scenes[i]] != 1) {
            print "scan enable: scene " needed_scenes[i] " appears " seen[needed_scenes[i]] + 0 " times"
            bad = 1
        }
    if (ARGC != 2) { print "scan enable: expected one report"; bad = 1 }
    exit bad
}
