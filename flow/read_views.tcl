# Technology, cell, SRAM and partition views of a level, for the pictures
# and checks that read a DEF or database without the flow's set-up

read_lef $::env(CELL_DIR)/lef/sg13g2_tech.lef
read_lef $::env(CELL_DIR)/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
foreach name $blocks {
    read_lef $::env(BLOCK_DIR)/$name/$name.lef
}
