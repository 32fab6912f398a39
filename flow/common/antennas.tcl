# SRAM input diodes go in after the global-route repair. The repair counts a
# diode as a load, and with four more on a net of four SRAM BIST enables it
# split that net behind a sg13g2_buf_1, which then drove 1.5 ns of slew into
# the pins against their 1 ns limit.
global_route -start_incremental
source flow/common/sram_antennas.tcl
global_route -end_incremental

# A second round with a 30% margin, since the stock round repairs to the
# exact ratio and detailed routing then lengthens some nets past it.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
