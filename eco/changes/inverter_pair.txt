# INVERTER PAIR
# Ring data bit 13 passes through both inverters of cluster 34, which
# stands beside the bit's driver and register. The function is unchanged.
net eco_metal_ring_data_13_inverted
net eco_metal_ring_data_13
disconnect u_ring_node.ring_out_data[13]$_DFF_P_ D
disconnect eco_spare_34_inv0 A
disconnect eco_spare_34_inv1 A
connect eco_spare_34_inv0 A _19654_
connect eco_spare_34_inv0 Y eco_metal_ring_data_13_inverted
connect eco_spare_34_inv1 A eco_metal_ring_data_13_inverted
connect eco_spare_34_inv1 Y eco_metal_ring_data_13
connect u_ring_node.ring_out_data[13]$_DFF_P_ D eco_metal_ring_data_13
