# Parasitics of a routed database (ECO_INPUT) for the last eco stage, as
# sign-off extracts them: the kit's OpenRCX rules and sign-off's cut
# resistances, written as ECO_STEM.spef and ECO_STEM_slow.spef,
# ECO_STEM_fast.spef with the capacitance scaled by 1.12 and 0.88

read_db $::env(ECO_INPUT)
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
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
