/^bank 1 latency:/d
