# the successor of the first scan flop that has one takes that flop's scan
# input, so the chain is one flop shorter and still shifts
FNR == 1 { pass++ }

pass == 1 && /^ *SDF[HL]x[0-9]+_ASAP7_75t_/ { inside = 1; qn = ""; si = "" }
pass == 1 && inside && match($0, /\.QN\([^)]*\)/) { qn = substr($0, RSTART + 4, RLENGTH - 5) }
pass == 1 && inside && match($0, /\.SI\([^)]*\)/) { si = substr($0, RSTART + 4, RLENGTH - 5) }
pass == 1 && inside && /\);$/ {
    inside = 0
    if (qn != "" && si != "") { order[++flops] = qn; scan_input[qn] = si; is_scan_input[si] = 1 }
}

pass == 2 && !chosen {
    for (i = 1; i <= flops; i++) {
        if (order[i] in is_scan_input) { chosen = order[i]; break }
    }
    if (!chosen) { print "no flop with a successor" > "/dev/stderr"; exit 1 }
    replaced = 0
}
pass == 2 {
    line = $0
    target = ".SI(" chosen ")"
    at = index(line, target)
    if (at) {
        line = substr(line, 1, at - 1) ".SI(" scan_input[chosen] ")" substr(line, at + length(target))
        replaced++
    }
    print line
}

END { if (pass == 2 && replaced != 1) { print "bypass replaced " replaced " scan inputs" > "/dev/stderr"; exit 1 } }
