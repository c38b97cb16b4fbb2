# expect: drivers have loads without parasitics
# The PE's slow-corner parasitics without the network of its clock port's net, so that the
# top's clock nets into the PEs cannot be joined to a network that reaches their loads.
set -eu
source tests/cases/flat_case_links.sh
awk '
    /^\*D_NET/ { inside = 1; section = ""; port = 0 }
    inside {
        section = section $0 "\n"
        if ($1 == "*P" && $2 == "clk") port = 1
        if ($1 == "*END") {
            inside = 0
            if (port) dropped = 1
            else printf "%s", section
        }
        next
    }
    { print }
    END { exit !dropped }
' "$PE_OUT/parasitics/SS.spef" > "$CASE_DIR/pe/parasitics/SS.spef"
