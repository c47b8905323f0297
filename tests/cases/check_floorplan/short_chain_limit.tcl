# A chain limit below the chains that the layout holds
set scan_longest_chain 800
