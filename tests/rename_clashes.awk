# Rename each cell instance that has the name of a net, which Verilator refuses
# usage: awk -f tests/rename_clashes.awk NETLIST NETLIST > COPY

FNR == NR {
    if ($1 == "wire" && $NF ~ /;$/) {
        name = $NF
        sub(/;$/, "", name)
        nets[name] = 1
    }
    next
}
$1 ~ /^[A-Za-z_]/ && $2 in nets && $3 ~ /^\(/ {
    sub(" " $2 " ", " " $2 "_cell ")
    renamed++
}
{ print }
END { print "// " renamed + 0 " instances renamed after nets" > "/dev/stderr" }
