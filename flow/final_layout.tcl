# Final layout with its reserved bands

# Write the DEF for sign-off before the stock report takes the routing blockages out of it
global_connect
write_def $::env(RESULTS_DIR)/final.def
