# Give the first tie cell the name of a revision cell, which synthesis never made
BEGIN { revision = "u_axi_regs.g_revision\\[0\\].u_revision.u_high" }
/^COMPONENTS / { components = 1 }
/^END COMPONENTS/ { components = 0 }
/^NETS / { nets = 1 }
components && name == "" && $3 ~ /^TIE(HI|LO)x/ {
    name = $2
    at = index($0, "- " name " ")
    $0 = substr($0, 1, at + 1) revision substr($0, at + 2 + length(name))
}
nets && name != "" && (at = index($0, "( " name " ")) {
    $0 = substr($0, 1, at + 1) revision substr($0, at + 2 + length(name))
}
{ print }
