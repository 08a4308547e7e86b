# Libraries, technology and level settings, sourced by every stage

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source [file join $flow_dir outline.tcl]
source [file join $flow_dir [string map {qte_ ""} $level] settings.tcl]

set cell_dir $::env(CELL_DIR)
set sram_dir $::env(SRAM_DIR)
set corner slow_1p08V_125C

# Slow corner views
read_liberty $cell_dir/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
    read_liberty $sram_dir/lib/${macro}_$corner.lib
}
read_lef $cell_dir/lef/sg13g2_tech.lef
read_lef $cell_dir/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram_dir/lef/$macro.lef
}

# Hardened blocks come in as their own abstract and timing view.
foreach block $blocks {
    read_lef $::env(BLOCK_DIR)/$block/$block.lef
    read_liberty $::env(BLOCK_DIR)/$block/${block}_$corner.lib
}

set_thread_count $::env(THREADS)

# Scan twins of the kit's flops
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Routing layers and wire values
proc set_layers {} {
    set_routing_layers -signal $::signal_layers -clock $::signal_layers
    source $::env(PLATFORM_DIR)/setRC.tcl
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

proc write_stage {name} {
    write_db $::out_dir/$name.odb
    write_def $::out_dir/$name.def
    puts "stage $name written to $::out_dir"
}
