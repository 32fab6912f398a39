# In the table sequence every expected byte becomes don't care, and the data
# of the COMMAND.TABLE_VALID write becomes zero, so only the outcome check can
# see that the table was never marked valid.
/^sequence table/ { in_table = 1 }
/^end table/ { in_table = 0 }
in_table && $2 == "cycle" { $4 = "--" }
in_table && $2 == "repeat" { $5 = "--" }
in_table && /# COMMAND.TABLE_VALID$/ { data = 3 }
in_table && $2 == "cycle" && data > 0 && --data == 0 { $3 = "00"; changed = 1 }
{ print }
END { if (!changed) exit 1 }
