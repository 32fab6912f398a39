# The BIST poll may run only 5 passes, far fewer than the march needs.
/^sequence bist/ { in_bist = 1 }
in_bist && !changed && match($0, /^ *[0-9]+ loop /) {
  $0 = substr($0, 1, RLENGTH) "5"
  changed = 1
}
{ print }
END { if (!changed) exit 1 }
