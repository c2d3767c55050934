# Swap the clock pins of two instances

# Run with -v first=NAME -v second=NAME on one netlist or SPEF file given twice, with the names as the
# timer prints them. The first pass finds each instance's clock net, or its index in the SPEF name map, and
# the second writes the copy with the two clock pins on each other's nets. Each net keeps its wires, so the
# parasitics still annotate every driver.
FNR == 1 {
  pass++
  spef = ($0 ~ /^\*SPEF/)
}

# find the instance that a netlist line belongs to, without the escape of its name
!spef && match($0, /^ +[A-Za-z0-9_]+ +[^ (]+ +\(/) {
  split($0, words, " ")
  instance = words[2]
  sub(/^\\/, "", instance)
}

# first pass: the clock nets and the name indices
pass == 1 && !spef && (instance == first || instance == second) && match($0, /\.CLK\([^)]*\)/) {
  net[instance] = substr($0, RSTART + 5, RLENGTH - 6)
}
pass == 1 && spef && NF == 2 && $1 ~ /^\*[0-9]+$/ {
  name = $2
  gsub(/\\/, "", name)
  if (name == first || name == second) {
    index_of[name] = $1
  }
}

# second pass: the copy
pass == 2 && !spef && (instance == first || instance == second) && /\.CLK\(/ {
  other = instance == first ? second : first
  sub(/\.CLK\([^)]*\)/, ".CLK(" net[other] ")")
}
pass == 2 && spef && index(" " $0 " ", ":CLK ") {
  for (field = 1; field <= NF; field++) {
    if ($field == index_of[first] ":CLK") {
      $field = index_of[second] ":CLK"
    } else if ($field == index_of[second] ":CLK") {
      $field = index_of[first] ":CLK"
    }
  }
}
pass == 2 {
  print
}

END {
  found = spef ? (first in index_of) && (second in index_of) : (first in net) && (second in net)
  if (!found) {
    print "flat_timing_swap_clocks: " first " or " second " not found in " FILENAME > "/dev/stderr"
    exit 1
  }
}
