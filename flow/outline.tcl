# Block outline: one column of four partitions

set aspect_ratio 1.6
set partition_count 4
set channel 37.8
set west_strip 200.0
set east_strip 260.0
set north_strip 220.0
set south_margin 40.0

# Rows are 3.78 um high and sites 0.48 um wide.
set row_height 3.78
set site_width 0.48
