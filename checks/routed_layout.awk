# ==========================================================================
# routed_layout.awk
# Routed-layout counts and slack of every scene
# ==========================================================================

# Usage: awk -f checks/routed_layout.awk routing.rpt scenes.rpt
# The router's counts must read zero, and the slack table must hold one row
# for each mode at each corner of the flow, with no negative slack.

BEGIN {
    split("router violations|unrouted nets", needed_counts, "|")
    split("ss ff shift_ss shift_ff", needed_scenes, " ")
    bad = 0
}

# Router counts
FILENAME == ARGV[1] {
    for (i in needed_counts) {
        name = needed_counts[i]
        if (index($0, name) == 1) {
            seen_count[name]++
            if ($NF !~ /^[0-9]+$/) { print "routed layout: unparsed line: " $0; bad = 1 }
            else if ($NF != 0)     { print "routed layout: " $0; bad = 1 }
        }
    }
    next
}

# Scene slack
FNR == 1 {
    if ($1 != "scene") { print "routed layout: scene table has no header"; bad = 1 }
    next
}
{
    if (NF != 5 || $2 !~ /^-?[0-9.]+$/ || $3 !~ /^-?[0-9.]+$/ || $4 !~ /^-?[0-9.]+$/ || $5 !~ /^-?[0-9.]+$/) {
        print "routed layout: unparsed scene row: " $0
        bad = 1
        next
    }
    seen_scene[$1]++
    if ($2 < 0 || $4 < 0) { print "routed layout: negative slack in scene " $1; bad = 1 }
}

END {
    for (i in needed_counts)
        if (seen_count[needed_counts[i]] != 1) {
            print "routed layout: '" needed_counts[i] "' appears " seen_count[needed_counts[i]] + 0 " times"
            bad = 1
        }
    for (i in needed_scenes)
        if (seen_scene[needed_scenes[i]] != 1) {
            print "routed layout: scene " needed_scenes[i] " appears " seen_scene[needed_scenes[i]] + 0 " times"
            bad = 1
        }
    if (ARGC != 3) { print "routed layout: expected two reports"; bad = 1 }
    exit bad
}
