# Fault for the view read-back: dq_out[17] moved 2 um east along the south edge of the LEF

/^  PIN dq_out\[17\]$/ { inside = 1 }
inside && $1 == "RECT" { $2 += 2; $4 += 2; $0 = "        " $0 }
/^  END dq_out\[17\]$/ { inside = 0 }
{ print }
