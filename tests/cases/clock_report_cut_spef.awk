# Parasitics with the wires of one net left out

/^\*NAME_MAP/ { mapping = 1 }
/^\*(PORTS|D_NET)/ { mapping = 0 }
mapping && $2 == net { id = $1 }
/^\*D_NET / && id != "" && $2 == id { skipping = 1; dropped = 1 }
!skipping { print }
skipping && /^\*END/ { skipping = 0 }
END {
  if (!dropped) {
    print "clock_report_cut_spef: no net " net " in the parasitics" > "/dev/stderr"
    exit 1
  }
}
