# Feed the thousandth scan flop's own output back to its scan input
/^ *SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ / {
    flops++
}
flops == 1000 && match($0, /\.QN\([^)]*\)/) {
    own = substr($0, RSTART + 4, RLENGTH - 5)
}
flops == 1000 && own != "" && !done && sub(/\.SI\([^)]*\)/, ".SI(" own ")") {
    done = 1
}
{
    print
}
END {
    if (!done) {
        print "scan_si_looped: no scan flop to break" > "/dev/stderr"
        exit 1
    }
}
