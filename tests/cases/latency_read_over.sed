s/^FIGURE bank3_buffered_read_cycles [0-9]*$/FIGURE bank3_buffered_read_cycles 10/
