# Drop every twentieth net of a SPEF file
/^\*D_NET / { net++; dropping = (net % 20 == 0) }
!dropping { print }
/^\*END/ { dropping = 0 }
