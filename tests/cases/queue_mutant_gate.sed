# Output queue mutant: entry 0's gate enabled without a load
s/\.ENA  (load & (tail == 2'd0)),/.ENA  (tail == 2'd0),/
