# Parasitics of a routed database (ECO_INPUT) for one round of the eco stage,
# written as ECO_STEM.spef and ECO_STEM_slow.spef, ECO_STEM_fast.spef
#
# Extraction drops the router's patches from the wires, so it runs in a
# session of its own and the eco session reads only the SPEF files. Sign-off
# scales the extracted capacitance by 1.12 at the slow corner and by 0.88 at
# the fast one, and the eco repairs on the same figures.

read_db $::env(ECO_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set nominal $::env(RESULTS_DIR)/$::env(ECO_STEM).spef
write_spef $nominal

set source [open $nominal]
set text [read $source]
close $source
foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $text
    if {[regsub {\n\*C_UNIT 1 PF\n} $scaled "\n*C_UNIT $scale PF\n" scaled] != 1} {
        utl::error FLW 961 "no capacitance unit line in $nominal"
    }
    set target [open $::env(RESULTS_DIR)/$::env(ECO_STEM)_$corner.spef w]
    puts -nonewline $target $scaled
    close $target
}
