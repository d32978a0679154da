# Release 1.2 connections on the release 1.1 layout: instance, pin, and the net that the pin joins
# A spare input leaves its tie net and a moved load pin leaves its old net. Spares are in cluster 3 at (192.0,
# 12.6) um, beside the data pointer; the response pointer registers lie 6 to 9 um to the north-west.

# Compare each bit of the response pointer with the data pointer. Each register gives only QN, and an inverter
# beside each gives the true value, so every spare form of XOR or XNOR can take its pair.
spare_03_20 A _2375_
spare_03_20 B u_axi_write_master._0310_
spare_03_20 Y u_axi_write_master.stray_bit0_differs
spare_03_21 A _2376_
spare_03_21 B u_axi_write_master._0311_
spare_03_21 Y u_axi_write_master.stray_bit1_equal
spare_03_16 A1 _2714_
spare_03_16 A2 u_axi_write_master._0423_
spare_03_16 B1 _2377_
spare_03_16 B2 u_axi_write_master._0312_
spare_03_16 Y u_axi_write_master.stray_bit2_differs
spare_03_17 A1 _2713_
spare_03_17 A2 u_axi_write_master._0425_
spare_03_17 B1 _2378_
spare_03_17 B2 u_axi_write_master._0313_
spare_03_17 Y u_axi_write_master.stray_bit3_equal
spare_03_18 A1 _2712_
spare_03_18 A2 u_axi_write_master._0314_
spare_03_18 B1 _2379_
spare_03_18 B2 u_axi_write_master._0435_
spare_03_18 Y u_axi_write_master.stray_bit4_differs
spare_03_19 A1 _2709_
spare_03_19 A2 u_axi_write_master._0315_
spare_03_19 B1 _2380_
spare_03_19 B2 u_axi_write_master._0438_
spare_03_19 Y u_axi_write_master.stray_bit5_differs

# Join the bits: the response is stray when all six are equal
spare_03_10 A u_axi_write_master.stray_bit0_differs
spare_03_10 B u_axi_write_master.stray_bit2_differs
spare_03_10 Y u_axi_write_master.stray_bits02_equal
spare_03_09 A u_axi_write_master.stray_bit4_differs
spare_03_09 B u_axi_write_master.stray_bit5_differs
spare_03_09 Y u_axi_write_master.stray_bits45_equal
spare_03_06 A u_axi_write_master.stray_bit1_equal
spare_03_06 B u_axi_write_master.stray_bit3_equal
spare_03_06 Y u_axi_write_master.stray_bits13_differ
spare_03_07 A u_axi_write_master.stray_bits02_equal
spare_03_07 B u_axi_write_master.stray_bits45_equal
spare_03_07 Y u_axi_write_master.stray_bits0245_differ
spare_03_11 A u_axi_write_master.stray_bits0245_differ
spare_03_11 B u_axi_write_master.stray_bits13_differ
spare_03_11 Y u_axi_write_master.response_stray

# Count a taken response (bvalid and out of reset, net _1201_) only when it is not stray
spare_03_14 A1 u_axi_write_master.stray_bits0245_differ
spare_03_14 A2 u_axi_write_master.stray_bits13_differ
spare_03_14 B u_axi_write_master._1201_
spare_03_14 Y u_axi_write_master.response_counted_n
spare_03_04 A u_axi_write_master.response_counted_n
spare_03_04 Y u_axi_write_master.response_counted

# Hold the pointer when no response is taken (net _1200_) or the one taken is stray
spare_03_12 A1 u_axi_write_master._1201_
spare_03_12 A2 u_axi_write_master.response_stray
spare_03_12 B u_axi_write_master._1200_
spare_03_12 Y u_axi_write_master.response_hold_n
spare_03_05 A u_axi_write_master.response_hold_n
spare_03_05 Y u_axi_write_master.response_hold

# Add a stray response to the pending error (net _1346_) ahead of the error logic
spare_03_13 A1 u_axi_write_master._1201_
spare_03_13 A2 u_axi_write_master.response_stray
spare_03_13 B u_axi_write_master._1346_
spare_03_13 Y u_axi_write_master.error_stray_or_pending_n
spare_03_00 A u_axi_write_master.error_stray_or_pending_n
spare_03_00 Y u_axi_write_master.error_stray_or_pending

# Move the response pointer and done toggle off the taken response onto the counted one
u_axi_write_master._2331_ A2 u_axi_write_master.response_counted
u_axi_write_master._2334_ A1 u_axi_write_master.response_counted
u_axi_write_master._2337_ A1 u_axi_write_master.response_counted
u_axi_write_master._2340_ A1 u_axi_write_master.response_counted
u_axi_write_master._2343_ A1 u_axi_write_master.response_counted
u_axi_write_master._2345_ B2 u_axi_write_master.response_counted
u_axi_write_master._2502_ A1 u_axi_write_master.response_counted
u_axi_write_master._2502_ B1 u_axi_write_master.response_counted

# Move the response pointer's hold term
u_axi_write_master._2330_ B u_axi_write_master.response_hold
u_axi_write_master._2334_ B2 u_axi_write_master.response_hold
u_axi_write_master._2337_ B2 u_axi_write_master.response_hold
u_axi_write_master._2340_ B2 u_axi_write_master.response_hold
u_axi_write_master._2343_ B2 u_axi_write_master.response_hold
u_axi_write_master._2345_ A1 u_axi_write_master.response_hold

# Move the error logic's pending term
u_axi_write_master._2475_ C u_axi_write_master.error_stray_or_pending
