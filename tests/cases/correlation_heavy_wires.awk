# Triple every wire resistance and capacitance of a SPEF file
/^\*(CAP|RES)/ { section = $1; print; next }
/^\*/ { section = ""; print; next }
section != "" && NF >= 3 { $NF = $NF * 3 }
{ print }
