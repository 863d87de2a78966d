# Deliberate fault: one special shape of VDD taken off the ECO layout
set box [lindex [[lindex [[$block findNet VDD] getSWires] 0] getWires] 0]
odb::dbSBox_destroy $box
