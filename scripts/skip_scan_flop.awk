# awk -v chain=N -f skip_scan_flop.awk CHAIN_FILE NETLIST NETLIST
# the flop in the middle of chain N takes its scan data from the net that feeds
# the flop before it, so the chain loses exactly one flop

FNR == 1 {
    pass++
}

pass == 1 && $1 == chain {
    order[count++] = $2
    next
}

pass == 1 {
    next
}

pass == 2 && FNR == 1 {
    if (count < 3) {
        print "chain " chain " has " count " flops" > "/dev/stderr"
        exit 1
    }
    skipped = order[int(count / 2) - 1]
    victim = order[int(count / 2)]
}

/^ *(sg13g2_|RM_)/ {
    instance = $2
    sub(/^\\/, "", instance)
}

pass == 2 {
    if (instance == skipped && match($0, /\.SCD\([^)]*\)/)) {
        bypass = substr($0, RSTART, RLENGTH)
    }
    next
}

pass == 3 && instance == victim && /\.SCD\(/ {
    if (bypass == "") {
        print "no scan data net found for " skipped > "/dev/stderr"
        exit 1
    }
    sub(/\.SCD\([^)]*\)/, bypass)
    changed++
}

pass == 3 {
    print
}

END {
    if (pass == 3 && changed != 1) {
        print "scan data of " victim " changed " changed + 0 " times" > "/dev/stderr"
        exit 1
    }
}
