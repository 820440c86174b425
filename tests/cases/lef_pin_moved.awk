# Move the first signal pin of a LEF abstract 1 um north
/^  PIN / { pin = $2 }
/^    USE (POWER|GROUND)/ { pin = "" }
pin != "" && !moved && $1 == "RECT" {
    sub(/RECT [^;]*;/, sprintf("RECT %.3f %.3f %.3f %.3f ;", $2, $3 + 1, $4, $5 + 1))
    moved = 1
}
{ print }
