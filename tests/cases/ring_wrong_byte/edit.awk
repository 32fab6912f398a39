# The first 01 expected on ring_out, byte 0 of the top's ID, becomes 02.
!changed && match($0, /^ *[0-9]+ cycle [0-9A-F][0-9A-F] 01/) {
  $0 = substr($0, 1, RLENGTH - 2) "02" substr($0, RLENGTH + 1)
  changed = 1
}
{ print }
END { if (!changed) exit 1 }
