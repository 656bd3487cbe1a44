s/^bank 3 latency: buffered read [0-9]* cycles$/bank 3 latency: buffered read 10 cycles/
