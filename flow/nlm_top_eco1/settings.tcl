# nlm_top functional ECO 1 settings

# Chain of the register port's clock, cfg_clk, which takes the new flop
set settings(eco_scan_chain) {scan_in[13]}
