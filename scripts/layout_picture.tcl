# Picture of a database for the README and runs/ (openroad, headless)
#   PICTURE_DB   database
#   PICTURE_PNG  output file

read_db $::env(PICTURE_DB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
    [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

# The supply straps would hide the cells and signal wiring. They are taken out
# of the database in memory only, since the display controls need a window.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
}
save_image -area $area -width 800 $::env(PICTURE_PNG)
