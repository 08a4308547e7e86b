# Parasitics of a routed level for every corner, and its timing on them
# This runs in OpenROAD rather than the router. The router's extractor gave
# 4 to 6% more wire capacitance than OpenRCX with the same rules, and the
# top's worst setup path read 90 ps apart from sign-off, which extracts
# with OpenRCX. Here the two agree to the picosecond.

source [file join [file dirname [info script]] setup.tcl]

read_def $out_dir/final.def
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/final.spef
write_corner_spefs final
read_corner_spefs final

# Timing at each corner
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach view $corners {
    puts [format "corner %s: setup %.3f ns, hold %.3f ns" $view \
        [worst_slack -max -corner $view] [worst_slack -min -corner $view]]
}
report_checks -path_delay max -format full_clock -digits 3
report_checks -path_delay min -format full_clock -digits 3
