# Libraries, technology and level settings, sourced by every stage

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source [file join $flow_dir outline.tcl]
source [file join $flow_dir [string map {qte_ ""} $level] settings.tcl]

# Procs for the router's own commands
source $::env(ROUTER_HOOKS)

set cell_dir $::env(CELL_DIR)
set sram_dir $::env(SRAM_DIR)

# Corners
# Stages repair at the slow and the fast corner. A timing view is written
# with its own corner alone, because several corners in one session give
# every view the slow corner's delays.
set corner_files {
    slow_1p08V_125C {slow_1p08V_125C slow_1p08V_125C}
    typ_1p20V_25C   {typ_1p20V_25C typ_1p20V_25C}
    fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_m55C}
}
set corners {slow_1p08V_125C fast_1p32V_m40C}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach view $corners {
    lassign [dict get $corner_files $view] cell_suffix sram_suffix
    set scope [expr {[llength $corners] > 1 ? [list -corner $view] : {}}]
    read_liberty {*}$scope $cell_dir/lib/sg13g2_stdcell_$cell_suffix.lib
    foreach macro $macros {
        read_liberty {*}$scope $sram_dir/lib/${macro}_$sram_suffix.lib
    }
    # Hardened blocks come in as their own timing views.
    foreach block $blocks {
        read_liberty {*}$scope $::env(BLOCK_DIR)/$block/${block}_$view.lib
    }
}
read_lef $cell_dir/lef/sg13g2_tech.lef
read_lef $cell_dir/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram_dir/lef/$macro.lef
}
foreach block $blocks {
    read_lef $::env(BLOCK_DIR)/$block/$block.lef
}

set_thread_count $::env(THREADS)

# Scan twins of the kit's flops
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Wire capacitance by corner
# Sign-off extracts with the kit's rules once and takes the slow corner at
# 1.12 times their capacitance and the fast corner at 0.88 times (its max
# and min RC). Estimates and extracted parasitics here follow the same
# spread, so repair sees the slow corner's wires heavy and the fast
# corner's light.
set capacitance_scale {
    slow_1p08V_125C 1.12
    typ_1p20V_25C   1.0
    fast_1p32V_m40C 0.88
}

# Routing layers and wire values
# The platform's values are nominal, so each loaded corner gets them again
# with its own capacitance.
proc set_layers {} {
    set_routing_layers -signal $::signal_layers -clock $::signal_layers
    set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
    set rc_lines [split [read $rc_file] \n]
    close $rc_file
    foreach view $::corners {
        set scale [dict get $::capacitance_scale $view]
        set scope [expr {[llength $::corners] > 1 ? [list -corner $view] : {}}]
        foreach line $rc_lines {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
                continue
            }
            if {[regexp {^(.*-capacitance\s+)(\S+)(.*)$} $line -> head value tail]} {
                set line "$head[expr {$value * $scale}]$tail"
            }
            eval $line {*}$scope
        }
    }
}

# Parasitics of each corner from one extraction with the kit's rules,
# written as NAME_CORNER.spef beside NAME.spef
proc write_corner_spefs {name} {
    set nominal_file [open $::out_dir/$name.spef]
    set nominal [read $nominal_file]
    close $nominal_file
    if {[string first "*C_UNIT 1 PF" $nominal] < 0} {
        error "$name.spef has no capacitance unit of 1 PF to scale"
    }
    dict for {view scale} $::capacitance_scale {
        set spef_file [open $::out_dir/${name}_$view.spef w]
        puts -nonewline $spef_file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
        close $spef_file
    }
}

# Each loaded corner reads its own parasitics.
proc read_corner_spefs {name} {
    foreach view $::corners {
        set scope [expr {[llength $::corners] > 1 ? [list -corner $view] : {}}]
        read_spef {*}$scope $::out_dir/${name}_$view.spef
    }
}

proc micron {dbu} {
    return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
    return [expr {round(ceil($value / $step - 1e-9) * $step * 1000) / 1000.0}]
}

# Slack at each corner, limits and the worst paths
proc report_results {} {
    report_design_area
    report_clock_skew
    foreach side {max min} {
        report_worst_slack -$side
        report_tns -$side
    }
    foreach view $::corners {
        puts "corner $view"
        report_checks -path_delay min_max -scene $view -format end -group_path_count 3
    }
    report_check_types -max_slew -max_capacitance -max_fanout
    report_checks -path_delay max -fields {capacitance slew fanout} -digits 3
    report_checks -path_delay min -fields {capacitance slew fanout} -digits 3
}

proc write_stage {name} {
    write_db $::out_dir/$name.odb
    write_def $::out_dir/$name.def
    puts "stage $name written to $::out_dir"
}
