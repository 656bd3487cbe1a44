s/ ring_cw_in_data\[0\] / swapped /
s/ ring_cw_in_data\[1\] / ring_cw_in_data[0] /
s/ swapped / ring_cw_in_data[1] /
