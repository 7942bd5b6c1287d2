# Outline of the bank, the channels and the strip, in sites and rows

# The bank core is sized for 56% utilization on the routed bank: 351,070 um2
# of cells and 602,600 um2 of RAMs need about 1,703,000 um2 of core, which is
# 3,388 sites by 277 rows.
set site_width 0.48
set row_height 3.78
set bank_sites 3388
set bank_rows 277
set channel_sites 83
set strip_rows 132

set bank_width [expr {$bank_sites * $site_width}]
set bank_height [expr {$bank_rows * $row_height}]
set channel_width [expr {$channel_sites * $site_width}]
set strip_height [expr {$strip_rows * $row_height}]
set die_width [expr {2 * $bank_width + $channel_width}]
set die_height [expr {2 * $bank_height + $strip_height}]
