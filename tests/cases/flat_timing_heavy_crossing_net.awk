# Copy of a SPEF with every capacitance of one net multiplied (awk -v net=NAME -v factor=N)

/^\*NAME_MAP/ {
  in_map = 1
}

in_map && $2 == net && id == "" {
  id = $1
}

/^\*D_NET / {
  in_net = ($2 == id || $2 == net)
  if (in_net) {
    $3 = $3 * factor
    changed++
  }
}

/^\*(CONN|RES|END)/ {
  in_cap = 0
}

in_net && in_cap {
  $NF = $NF * factor
}

/^\*CAP/ {
  in_cap = in_net
}

{
  print
}

END {
  if (changed != 1) {
    print "net " net " found " changed + 0 " times" > "/dev/stderr"
    exit 1
  }
}
