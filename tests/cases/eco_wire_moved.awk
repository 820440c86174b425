# Move the first vertical M3 wire of a net outside the patch by one M3 track
# Run with -v patch=PATCH_NETS; the moved net's name goes to standard error.
BEGIN {
    while ((getline line < patch) > 0) {
        skip[line] = 1
    }
}
/^NETS / { in_nets = 1 }
/^END NETS/ { in_nets = 0 }
in_nets && /^ *- / {
    name = $2
    gsub(/\\/, "", name)
}
in_nets && !done && !(name in skip) && match($0, /M3 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)/) {
    split(substr($0, RSTART, RLENGTH), words, " ")
    moved = "M3 ( " (words[3] + 36) " " words[4] " ) ( * " words[8] " )"
    $0 = substr($0, 1, RSTART - 1) moved substr($0, RSTART + RLENGTH)
    print name > "/dev/stderr"
    done = 1
}
{ print }
