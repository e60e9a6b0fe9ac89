# Scan chains by clock

# Assign each chain to the domain that it shifts in
set scan_chains(clk_sample) {0 1 2 3 4 5 6 7 8 9 10 11}
set scan_chains(hclk) {12 13 14 15}
