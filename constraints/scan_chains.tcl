# Scan chains by clock

# Assign each chain to the domain that it shifts in
# The fabric domain has about 1% of the registers, so one chain takes it and
# the sample domain's chains stay short.
set scan_chains(clk_sample) {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set scan_chains(hclk) {15}
