# Replace the kit's flops by the settling models and name each after its Q net
# usage: awk -v cells="CELL ..." -f tests/settle_netlist.awk NETLIST > COPY

BEGIN {
    count = split(cells, list, " ")
    for (i = 1; i <= count; i++) {
        modelled[list[i]] = 1
    }
}

# hold an instance of a modelled cell until its connections are read
pending == 0 && $1 in modelled && $NF == "(" {
    pending = 1
    header = $0
    body = ""
    net = ""
    next
}

pending == 1 {
    body = body $0 "\n"
    if ($0 ~ /^ *\.Q\(/) {
        net = $0
        sub(/^ *\.Q\( *\\?/, "", net)
        sub(/ *\),? *$/, "", net)
    }
    if ($0 ~ /^ *\); *$/) {
        split(header, words, " ")
        cell = words[1]
        if (net == "") {
            net = words[2]
        }
        gsub(/\\/, "", net)
        gsub(/"/, "", net)
        model = cell
        sub(/^sg13g2_/, "settle_", model)
        sub(cell, model " #(.NET(\"" net "\"))", header)
        printf "%s\n%s", header, body
        replaced[cell]++
        pending = 0
    }
    next
}

{ print }

END {
    if (pending) {
        print "unterminated instance: " header > "/dev/stderr"
        exit 1
    }
    for (cell in replaced) {
        print replaced[cell] " " cell > "/dev/stderr"
    }
}
