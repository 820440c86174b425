# Raise the hold checks of every in_data pin of a timing model by 5 ps
/pin\("in_data\[/ { data = 1 }
/pin\("/ && !/pin\("in_data\[/ { data = 0 }
/timing_type :/ { hold = data && /hold_rising/ }
hold && /^ *(values\(|")/ {
    line = $0
    out = ""
    while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
        out = out substr(line, 1, RSTART - 1) (substr(line, RSTART, RLENGTH) + 5)
        line = substr(line, RSTART + RLENGTH)
    }
    $0 = out line
}
{ print }
