# Fault for the view read-back: the setup arcs of core0_wr_valid 50 ps short in every timing model

/^    pin\("/ { inside = ($0 ~ /pin\("core0_wr_valid"\)/); setup = 0 }
inside && /timing_type :/ { setup = ($3 ~ /^setup_/) }
inside && setup && /values\("/ {
    match($0, /"[-0-9.]+"/)
    value = substr($0, RSTART + 1, RLENGTH - 2) - 0.050
    $0 = substr($0, 1, RSTART) sprintf("%.5f", value) substr($0, RSTART + RLENGTH - 1)
}
{ print }
