# Synthesis of one level on one kit

# Arguments
set top ""
set kit ihp
set out ""
set sdc ""
set blackboxes {}
set extra_libs {}
set threads 4
set write_stages 0
set sources {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -top      { set top [lindex $argv [incr i]] }
        -kit      { set kit [lindex $argv [incr i]] }
        -out      { set out [lindex $argv [incr i]] }
        -sdc      { set sdc [lindex $argv [incr i]] }
        -blackbox { lappend blackboxes [lindex $argv [incr i]] }
        -lib      { lappend extra_libs [lindex $argv [incr i]] }
        -threads  { set threads [lindex $argv [incr i]] }
        -stages   { set write_stages 1 }
        default   { lappend sources $word }
    }
}
if {$top eq "" || $out eq "" || $sdc eq "" || ![llength $sources]} {
    error "usage: gatesyn tools/synth.tcl -top T -kit ihp|sky130 -out DIR -sdc FILE\
        \[-blackbox M\].. \[-lib FILE\].. \[-threads N\] \[-stages\] RTL.."
}
file mkdir $out
set_thread_count $threads

# Kit views: slow corner cells first (they set the units), macros last
set pdk $::env(PDK_ROOT)
switch -- $kit {
    ihp {
        set cells $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell
        set srams $pdk/ihp-sg13g2/libs.ref/sg13g2_sram
        set macros {
            RM_IHPSG13_2P_512x32_c2_bm_bist
            RM_IHPSG13_1P_256x32_c2_bm_bist
            RM_IHPSG13_1P_256x64_c2_bm_bist
        }
        read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        foreach macro $macros {
            read_liberty $srams/lib/${macro}_slow_1p08V_125C.lib
        }
        read_lef $cells/lef/sg13g2_tech.lef $cells/lef/sg13g2_stdcell.lef
        foreach macro $macros {
            read_lef $srams/lef/$macro.lef
        }
        set port_driver sg13g2_buf_4
        set clock_gate sg13g2_slgcp_1

        # Scan flops come in after the floorplan, latches and three-state
        # drivers serve no part of the design, and delay cells are for hold
        # repair alone. The clock gate that the wrapper instantiates stays
        # usable, and no other is inferred.
        set_dont_use {
            sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
            sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
            sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
            sg13g2_fill_* sg13g2_decap_*
        }
    }
    sky130 {
        set cells $pdk/sky130A/libs.ref/sky130_fd_sc_hd
        set srams $pdk/sky130A/libs.ref/sky130_sram_macros
        set macros {
            sky130_sram_2kbyte_1rw1r_32x512_8
            sky130_sram_1kbyte_1rw1r_32x256_8
        }
        read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

        # The SRAMs come with a typical view only.
        foreach macro $macros {
            read_liberty $srams/lib/${macro}_TT_1p8V_25C.lib
        }
        read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef $cells/lef/sky130_fd_sc_hd.lef
        foreach macro $macros {
            read_lef $srams/lef/$macro.lef
        }
        set port_driver sky130_fd_sc_hd__buf_4
        set clock_gate sky130_fd_sc_hd__sdlclkp_1
        set_dont_use {
            sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
            sky130_fd_sc_hd__dlclkp_*
            sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dl*
            sky130_fd_sc_hd__ebuf* sky130_fd_sc_hd__einv*
            sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tap*
            sky130_fd_sc_hd__diode_*
        }
    }
    default {
        error "unknown kit $kit"
    }
}
foreach lib $extra_libs {
    read_liberty $lib
}

# The wrappers' clock gate is one that the library bars; no gate is inferred.
unset_dont_use $clock_gate

# Registers stay as written, under their own names and polarity, so that the
# equivalence and RTL checks can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set rtl_options [list -top $top]
foreach box $blackboxes {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$sources

# Constraints, functional mode
read_sdc -read_dir /opt/signoff $sdc

# Every instantiated clock gate stays, the always-enabled ones included.
set gates [get_cells -quiet -hierarchical -filter "ref_name == $clock_gate"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Build
if {$write_stages} {
    file delete -force $out/stages
    synthesize -stages $out/stages
} else {
    synthesize
}

# Results
write_netlist $out/synth.v
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_delay max -group_path_count 20 -format full > $out/synth_paths.txt
report_checks -path_delay max -group_path_count 200 -format end > $out/synth_ends.txt
report_wns > $out/synth_wns.txt
report_tns > $out/synth_tns.txt
report_memories > $out/synth_memories.txt
