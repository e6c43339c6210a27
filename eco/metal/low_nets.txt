metal_read_data_28
net32
