# expect: drivers have no parasitics
# The PE's slow-corner parasitics without the section of the first net that has a driver and a load.
set -eu
source tests/cases/flat_case_links.sh
awk '
    /^\*D_NET/ { inside = 1; section = ""; driven = 0; loaded = 0 }
    inside {
        section = section $0 "\n"
        if ($1 == "*I" && $3 == "O") driven = 1
        if ($1 == "*I" && $3 == "I") loaded = 1
        if ($1 == "*END") {
            inside = 0
            if (driven && loaded && !dropped) dropped = 1
            else printf "%s", section
        }
        next
    }
    { print }
    END { exit !dropped }
' "$PE_OUT/parasitics/SS.spef" > "$CASE_DIR/pe/parasitics/SS.spef"
