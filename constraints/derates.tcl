# On-chip variation

# Derate cells and nets by 5%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%
# The SRAM macros have only a typical Liberty view, which stands in at the slow and fast corners as well. Their arcs take twice the margin of the cells to cover that.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
